set work     $::env(QUEUE_WORK)
set liberty  $::env(QUEUE_LIBERTY)
set top      kranji_npd_b
set instance u_report
set resets   {core_rst_n east_rst_n}

proc read_lines {path} {
  set f [open $path]
  set text [read $f]
  close $f
  return [split [string trim $text] "\n"]
}

# ==== CUT =====================================================================
# The synthesized netlist keeps its hierarchy, so the instance is flattened into the top with a
# slash separator and then taken back out by name. Its port wires become the ports of the cut.
yosys read_liberty -lib $liberty
yosys read_verilog $::env(QUEUE_NETLIST)
yosys hierarchy -top $top
yosys select -assert-count 1 $top/$instance
yosys tee -q -o $work/instance_ports.il dump $top/$instance %M */x:* %i

yosys setattr -mod -unset keep_hierarchy
yosys flatten -separator / $top/$instance
yosys select -assert-min 1 $top/c:$instance/*
yosys tee -q -o $work/cut_cells.txt select -list $top/c:$instance/*

yosys delete $top/c:* $top/c:$instance/* %d
yosys delete -port $top/w:*
set ports {}
foreach line [read_lines $work/instance_ports.il] {
  if {![regexp {wire (?:width \d+ )?(input|output) \d+ \\(\S+)} $line -> direction port]} continue
  if {$direction eq "input"} {
    yosys expose -input $top/w:$instance/$port
  } else {
    yosys expose $top/w:$instance/$port
  }
  lappend ports $port
}

# Unused aliases go first, because a top-level net can carry the name a port is renamed to.
yosys opt_clean -purge
yosys cd $top
foreach port $ports {
  yosys rename $instance/$port $port
}
yosys cd
yosys rename $top gate
yosys hierarchy -top gate
yosys write_verilog -noattr $work/cut.v

# ==== MITER ===================================================================
# A cell without a function in the Liberty file leaves its output undriven, which check rejects.
yosys design -reset
yosys read_liberty -ignore_miss_func $liberty
yosys read_verilog $work/cut.v
yosys flatten -noscopeinfo gate
yosys check -assert gate

yosys read_slang --top $::env(QUEUE_MODULE) --ignore-assertions $::env(QUEUE_RTL)
yosys rename $::env(QUEUE_MODULE) gold
yosys proc gold
yosys memory -nomap gold
yosys memory_map gold
yosys opt_clean
yosys select -assert-min 1 gold/o:*

yosys async2sync
yosys dffunmap
yosys miter -equiv -flatten gold gate miter
yosys tee -q -o $work/miter_ports.il dump miter/i:*

# ==== RESET IN THE FIRST CYCLE ================================================
set names {}
set declarations {}
set connections {}
foreach line [read_lines $work/miter_ports.il] {
  if {![regexp {wire (?:width (\d+) )?input \d+ \\in_(\S+)} $line -> width port]} continue
  set range [expr {$width eq "" ? "" : "\[[expr {$width - 1}]:0\] "}]
  set signal [expr {$port in $resets ? "started & $port" : $port}]
  lappend names $port
  lappend declarations "  input $range$port;"
  lappend connections "    .in_${port}($signal)"
}
foreach port [concat clk $resets] {
  if {$port ni $names} { error "miter has no input $port" }
}

set f [open $work/queue_proof.v w]
puts $f "module queue_proof ([join $names {, }], trigger);"
puts $f [join $declarations "\n"]
puts $f "  output trigger;"
puts $f ""
puts $f "  reg started = 1'b0;"
puts $f "  always @(posedge clk) started <= 1'b1;"
puts $f ""
puts $f "  miter u_miter (\n[join $connections ",\n"],\n    .trigger(trigger)\n  );"
puts $f "endmodule"
close $f

# ==== AIGER ===================================================================
# Flops without a reset (entries, tail) start at zero on both sides.
yosys read_verilog $work/queue_proof.v
yosys hierarchy -top queue_proof
yosys proc
yosys flatten -noscopeinfo
yosys techmap
yosys opt_clean
yosys dffunmap
yosys setundef -zero -init
yosys aigmap
yosys stat
yosys write_aiger -zinit -map $work/queue_proof.aim $work/queue_proof.aig
