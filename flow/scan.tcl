# Swap every flop for its scan twin before the power grid exists, since scan_replace crashes
# once the grid is built.
scan_replace

# Until the chains are stitched, SCE follows scan_en and SCD follows the flop's own D, so every
# pin is driven and timed. Stitching later moves SCD onto the chain.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
    if {[$data getNet] eq "NULL"} { $data connect [[$inst findITerm D] getNet] }
    incr swapped
}
puts "scan.tcl: $swapped scan flops, SCE on scan_en"
