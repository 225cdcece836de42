kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func", "tap"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["func", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "tap", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "tap"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_group_cycles"
max = 9300

[[goal]]
figure = "die_area_um2"
max = 12250000
