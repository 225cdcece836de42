# address error synchronizer
# The first stage of the address error flag's synchronizer is a spare flop, which the base constraints'
# pattern for first stages does not name, so it is given the same bound without clock latency. The
# second stage resolves it, so the crossing has no hold check.
set address_error_first [get_pins spare_7_sdfrbp_1_0/D]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $address_error_first
set_false_path -hold -from [get_clocks clk] -to $address_error_first
