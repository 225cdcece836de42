include = "signoff/tvd_tile.limits.toml"
design = "designs/tvd_tile.json"
patience = 3

[files]
synth = "build/tvd_tile/1_synth.v"
odb = "build/tvd_tile/6_final.odb"
gds = "build/tvd_tile/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the tiles alone with the halo, with steps that change from one ITER pass to the next
[[extra_bench]]
top = "tvd_tile_steps_tb"
files = ["rtl/top/tvd_halo.sv", "tb/tvd_tile_steps_tb.sv"]
plusargs = ["+gap=0", "+gap=300 +stall_percent=30 +seed=2"]
timescale = "1ns/1ps"

[[fault]]
patch = "tests/faults/tile_steps_at_start.patch"
command = "make -f tb/tile_steps.mk tile-steps"
says = "differ from the case"

[[mode]]
name = "func"
sdc = ["constraints/tvd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvd_tile.sdc"]

# tile budgets: every port but clk, rst_n, mirror_ and scan_ has a register at the tile edge
[[timing.port]]
name = ["*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assert, released through tvd_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer so that the tester drives the reset directly"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# the top's workload window, so that each tile copy enters the top's power and IR drop at its busy figure
[power]
mode = "func"
workload = "test=workload"
from_ns = "iter_start_ns"
to_ns = "iter_end_ns"

# release 2.0's power: the tile's share of the top's 290 mW, with the top's own cells at release 1.1's 9.2 mW
[[goal]]
figure = "power_mw"
max = 70.2
