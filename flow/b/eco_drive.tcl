# DRIVE BUFFERS ON SLOW STAGES
# repair_timing leaves a few failing paths whose worst stage is a small cell driving a long net
# (a CORDIC stage whose two halves sit on either side of the middle macro row), and judges a buffer
# there as no gain. Each driver on a failing path whose output slew exceeds ECO_DRIVE_SLEW_NS gets a
# buffer beside it that takes its whole net. So does every driver whose slew exceeds
# ECO_DRIVE_ANY_SLEW_NS, below the Liberty limit of 2.507 ns, because some of these stages are
# single-size cells (sg13g2_xor2_1) that the round's own slew fix cannot upsize. Passes repeat
# while new stages qualify.
set slew_limit $::env(ECO_DRIVE_SLEW_NS)
set any_slew_limit $::env(ECO_DRIVE_ANY_SLEW_NS)
set drive_cell $::env(ECO_DRIVE_CELL)
set drive_index 0
for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SETUP_MARGIN)] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {[get_property $pin slew_max] <= $slew_limit} continue
            set inst [get_cells -of_objects $pin]
            if {[get_property [get_lib_cells -of_objects $inst] is_memory]} continue
            dict set drivers [get_full_name $pin] $pin
        }
    }
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {[get_property $pin slew_max] <= $any_slew_limit} continue
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
        dict set drivers [get_full_name $pin] $pin
    }
    if {![dict size $drivers]} break
    dict for {name pin} $drivers {
        set inst [get_cells -of_objects $pin]
        set place [lmap value [[sta::sta_to_db_inst $inst] getLocation] { ord::dbu_to_microns $value }]
        set slew [format %.3f [get_property $pin slew_max]]
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $drive_cell -location $place \
            -buffer_name eco_setup_drive_${round}_$drive_index -net_name eco_setup_drive_net_${round}_$drive_index
        puts "ROUND $round DRIVE $name slew $slew ns gets eco_setup_drive_${round}_$drive_index"
        incr drive_index
    }
}
puts "ROUND $round DRIVE BUFFERS $drive_index"
