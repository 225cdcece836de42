if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "tvd_tile.sdc: no mode $mode"
}

# clk
set period [dict get {func 9.708 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan controls
if {$mode eq "func"} {
    # mission mode uses the reset synchronizer and the functional clock gate enables
    set_case_analysis 0 [get_ports scan_mode]
    # mission mode captures every flop's functional input
    set_case_analysis 0 [get_ports scan_en]
} else {
    # the tester drives the flops' resets directly through the synchronizer bypass; scan_en stays free
    # so that shift, capture and the clock gates' test enable are all timed
    set_case_analysis 1 [get_ports scan_mode]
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

# port budgets
# Every data and control port has a register just inside the tile, so the top gets 6.0 ns of the period
# on each side of the boundary, counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {ctl_start ctl_kind* ctl_first ctl_sigma_shift* ctl_tau_shift* ld_* ul_req halo_x_in* halo_y_in*
    bist_start bist_inject scan_in* scan_en scan_mode}]
set outputs [get_ports {ctl_busy ul_valid ul_data_* halo_x_out* halo_y_out* bist_done bist_fail* scan_out*}]
set_input_delay {*}$outside -max 6.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 6.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# mirror straps
set straps [get_ports mirror_*]
set_input_delay {*}$outside -max 6.0 $straps
set_input_delay {*}$outside -min 0.0 $straps
# The straps are tied at the top and never change while the clock runs, so a path from them may take
# two cycles. They have no register, and their mapping reaches deep into the dual update. An assertion in
# tvd_tile fails every simulation in which a strap changes after reset.
set_multicycle_path -setup 2 -from $straps
# hold stays on the launch edge, as for any two-cycle path
set_multicycle_path -hold 1 -from $straps

# reset
# the input delay only makes rst_n a timed port, and the bound below is what constrains it
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n is asynchronous to clk and reaches the reset synchronizer, and in shift mode every flop through
# the bypass, so its arrival is bounded without clock latency. The block gives rst_n 5.0 ns from its pin
# to every flop, and the top takes up to 1.1 ns of it to the tile pins, which leaves the tile 3.9 ns.
set_max_delay 3.9 -ignore_clock_latency -from [get_ports rst_n]
# the release is synchronized inside the tile, so rst_n has no removal check against clk
set_false_path -hold -from [get_ports rst_n]
