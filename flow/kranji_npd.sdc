# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets mode "flow", which keeps
# scan_en and test_mode free at the functional period so that shift paths are repaired for hold too.
if {[info exists ::SIGNOFF_MODE]} {
    set npd_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set npd_mode $::env(SIGNOFF_MODE)
} else {
    set npd_mode flow
}

switch -- $npd_mode {
    func       { set npd_period 7.2338 }
    flow       { set npd_period 7.2338 }
    scan_shift { set npd_period 40.0 }
    default    { error "kranji_npd.sdc: unknown mode '$npd_mode'" }
}

# A report may time a shorter period (the 144 MHz target), never a longer one.
if {[info exists ::env(KRANJI_PERIOD_NS)] && $::env(KRANJI_PERIOD_NS) ne ""} {
    if {$::env(KRANJI_PERIOD_NS) > $npd_period} {
        error "kranji_npd.sdc: KRANJI_PERIOD_NS $::env(KRANJI_PERIOD_NS) is longer than the $npd_mode period"
    }
    set npd_period $::env(KRANJI_PERIOD_NS)
}

# CLOCK
create_clock -name core_clk -period $npd_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$npd_mode eq "func"} {
    # Functional mode: scan flops take D, and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the registers take their resets from u_reset_sync.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$npd_mode eq "scan_shift"} {
    # Shift mode: scan flops take SCD, the clock gates are open and the SRAMs are disabled.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: rst_n bypasses u_reset_sync and reaches the register resets directly.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set npd_inputs  [get_ports {smp_* rpt_ready rst_n scan_en test_mode scan_in*}]
set npd_outputs [get_ports {rpt_valid rpt_beam* rpt_tone* rpt_toa* rpt_freq* rpt_metric* rpt_last scan_out*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $npd_inputs
set_load 0.020 $npd_outputs
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set npd_outside [at_mean_arrival core_clk]

# Sample interface from the channelizer (west edge)
set_input_delay {*}$npd_outside -max 3.1 [get_ports smp_*]
set_input_delay {*}$npd_outside -min 0.0 [get_ports smp_*]

# Report interface to the payload MAC (east edge)
set_input_delay  {*}$npd_outside -max 3.5 [get_ports rpt_ready]
set_input_delay  {*}$npd_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$npd_outside -max 3.5 [get_ports {rpt_valid rpt_beam* rpt_tone* rpt_toa* rpt_freq* rpt_metric* rpt_last}]
set_output_delay {*}$npd_outside -min 0.0 [get_ports {rpt_valid rpt_beam* rpt_tone* rpt_toa* rpt_freq* rpt_metric* rpt_last}]

# Tester ports: 10 ns of the 40 ns shift cycle, and the same quarter of the period in the other modes
set npd_tester [expr {$npd_mode eq "scan_shift" ? 10.0 : 0.25 * $npd_period}]
set_input_delay  {*}$npd_outside -max $npd_tester [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$npd_outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$npd_outside -max $npd_tester [get_ports scan_out*]
set_output_delay {*}$npd_outside -min 0.0 [get_ports scan_out*]

# RESET
# rst_n has no budget of its own. A zero delay starts its paths on the clock.
set_input_delay {*}$npd_outside 0.0 [get_ports rst_n]
# rst_n is asynchronous at the port and u_reset_sync samples both of its edges, so its paths get a
# bound of one period instead of a budget. In shift mode the bound covers the bypass to every reset pin.
set_max_delay -ignore_clock_latency $npd_period -from [get_ports rst_n]
# The synchronizer takes rst_n at any arrival, so the port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
