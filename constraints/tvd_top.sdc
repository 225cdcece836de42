if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift tap}} {
    error "tvd_top.sdc: no mode $mode"
}

# clk
set clk_period [dict get {func 9.708 shift 40.0 tap 9.708} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# tck
set tck_period [dict get {func 50.0 shift 40.0 tap 50.0} $mode]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode controls
# scan_mode is low outside shift mode, so the reset synchronizers and the clock gates work normally
if {$mode in {func tap}} {
    set_case_analysis 0 [get_ports scan_mode]
}
# scan_en is low outside shift mode, so every flop captures its functional input
if {$mode in {func tap}} {
    set_case_analysis 0 [get_ports scan_en]
}
# scan_mode is high in shift mode, so the tester drives the resets directly; scan_en stays free so that
# shift, capture and the clock gates' test enable are all timed
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
}
# the core is held in reset while the TAP is in use, so tap mode times the tck logic alone
if {$mode eq "tap"} {
    set_case_analysis 0 [get_ports rst_n]
}

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# stream ports, against the mean clk arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$outside -max 4.4 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# tap ports, against the mean tck arrival
# tdo and tdo_en launch on the falling edge, half a period after the rising edge that the budget counts
# from. At the 40 ns shift period that leaves 20 ns, so the board gets 10 ns there and the launching
# flop and the output path keep the other 10 ns, less the uncertainty.
set tap_outside [at_mean_arrival tck]
set tdo_budget [dict get {func 20.0 shift 10.0 tap 20.0} $mode]
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tdo_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tdo tdo_en}]

# scan ports
# The tester drives scan_in and strobes scan_out at the shift rate, and keeps 40% of the
# chain's clock period on each side of the boundary, 16 ns at 25 MHz. Outside shift mode the chains
# carry no data, but the last flop of a chain still drives its scan_out, which keeps the same share.
# Chains 0 to 18 shift on clk and chain 19 on tck.
set scan_budget [expr {0.4 * $clk_period}]
set tck_scan_budget [expr {0.4 * $tck_period}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$outside -max $scan_budget $clk_scan_in
set_input_delay {*}$outside -min 0.0 $clk_scan_in
set_output_delay {*}$outside -max $scan_budget $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out
set_input_delay {*}$tap_outside -max $tck_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$tap_outside -max $tck_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {scan_out[19]}]
# scan_en also reaches the TAP's falling-edge flops, which capture half a period after the edge that
# its budget counts from, so it keeps 25% of the period for the outside, 10 ns at 25 MHz.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# resets
# rst_n is asynchronous to clk. It reaches the reset synchronizers in func mode and, through the
# scan_mode bypass, every flop in shift mode, so its arrival is bounded without clock latency.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# the release of rst_n is synchronized in every domain that it resets, so it has no removal check
set_false_path -hold -from [get_ports rst_n]
# trst_n is asynchronous to tck and resets the TAP and the tck side of the MBIST control directly,
# so its arrival is bounded like that of rst_n.
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports trst_n]
# trst_n is released while tms is high, which keeps the TAP in Test-Logic-Reset for the next tck
# edges, so its release has no removal check
set_false_path -hold -from [get_ports trst_n]

# clock crossings
# clk and tck are asynchronous. A crossing into a two-flop synchronizer only has to arrive within one
# clk period, the shorter of the two, so the first stage is bounded without clock latency.
set sync_first [get_pins {*.u_sync_*.stage1_q*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to $sync_first
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $sync_first
# the synchronizer's second stage resolves the first, so the crossing has no hold check
set_false_path -hold -from [get_clocks tck] -to $sync_first
set_false_path -hold -from [get_clocks clk] -to $sync_first

# qualified data crossings
# The MBIST fail flags stop changing when the test ends, and tck samples them only once done has
# crossed through u_sync_status, so the flags need only the synchronizer's bound.
set fail_capture [get_pins {u_mbist_ctrl.fail_tck*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $fail_capture
# the fail flags are stable for two tck cycles before the capture, so the crossing has no hold check
set_false_path -hold -from [get_clocks clk] -to $fail_capture
# The TAP writes the inject bit together with the request, and clk samples it only once the request
# has crossed through u_sync_request, so the bit needs only the synchronizer's bound.
set inject_capture [get_pins {u_mbist_ctrl.bist_inject/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to $inject_capture
# the inject bit is stable for two clk cycles before the capture, so the crossing has no hold check
set_false_path -hold -from [get_clocks tck] -to $inject_capture
