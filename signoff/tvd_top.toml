include = "signoff/tvd_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/tvd_top/1_synth.v"
odb = "build/tvd_top/6_final.odb"
gds = "build/tvd_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "tvd_tile"
lef = "build/tvd_tile/views/tvd_tile.lef"
gds = "build/tvd_tile/6_final.gds"
lib = { slow = "build/tvd_tile/views/tvd_tile_slow.lib", typical = "build/tvd_tile/views/tvd_tile_typ.lib", fast = "build/tvd_tile/views/tvd_tile_fast.lib" }
report = "build/tvd_tile/signoff/report.json"

[[extra_bench]]
top = "tvd_decoder_hold_tb"
files = ["tb/tvd_decoder_hold_tb.sv"]
plusargs = ["+tck_phase_ns=7.3"]

[[extra_bench]]
top = "tvd_mbist_drop_tb"
files = ["tb/tvd_mbist_drop_tb.sv"]
plusargs = ["+test=raise_again +inject=1 +seed=1", "+test=raise_again +inject=0 +seed=2",
            "+test=raise_again +inject=1 +seed=3 +tck_phase_ns=31.9", "+test=drop_write +seed=1",
            "+test=drop_trst +seed=2 +tck_phase_ns=31.9", "+test=reopen"]

[[fault]]
patch = "tests/faults/decoder_in_valid.patch"
command = "make -f tb/decoder_hold.mk decoder-hold"
says = "captured while the write is held, expected address error 0"

[[fault]]
patch = "tests/faults/mbist_drop_done.patch"
command = "make -f tb/mbist_drop.mk mbist-drop"
says = "read done 1 after a dropped request"

[[mode]]
name = "func"
sdc = ["constraints/tvd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvd_top.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tvd_top.sdc"]

# scan and shift-mode budgets, which the locked limits leave to the specification
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["tdo", "tdo_en"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*.rst_n"]
modes = ["func"]
reason = "each tile releases rst_n through its own tvd_reset_sync, which the tile's run judges"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func"]
reason = "IEEE 1149.1 test reset of the TAP and of the tck side of the MBIST crossings; tms is held at 1 while it rises, so the TAP stays in Test-Logic-Reset whichever tck edge comes first"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assert, released through tvd_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_decoder.framing_error", "u_cfg_decoder.address_error", "u_mbist_ctrl.busy_q", "u_mbist_ctrl.done_q"]
reason = "MBIST status to the TAP through tvd_sync, from clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control"]
to = ["u_mbist_ctrl.u_sync_request.stage1_q"]
reason = "MBIST request from the TAP's control register through tvd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tap.control"]
to = ["u_mbist_ctrl.bist_inject"]
reason = "the inject bit is written with the request and taken only when the synchronized request opens a test"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail"]
to = ["u_mbist_ctrl.fail_tck"]
reason = "fail flags hold once done is set, and the tck side takes them only while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift", "tap"]
reason = "scan_mode bypasses the reset synchronizers in shift, and tap holds rst_n low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
# taps from the floorplan report build/tvd_top/reports/power_sources.txt
mode = "func"
workload = "test=workload"
from_ns = "iter_start_ns"
to_ns = "iter_end_ns"
sources.VDD = [["TopMetal2", 543.640, 1.000], ["TopMetal2", 543.640, 3460.760], ["TopMetal2", 1677.640, 1.000], ["TopMetal2", 1677.640, 3460.760], ["TopMetal2", 2919.080, 1.000], ["TopMetal2", 2919.080, 3460.760]]
sources.VSS = [["TopMetal2", 581.440, 1.000], ["TopMetal2", 581.440, 3460.760], ["TopMetal2", 1639.840, 1.000], ["TopMetal2", 1639.840, 3460.760], ["TopMetal2", 2881.280, 1.000], ["TopMetal2", 2881.280, 3460.760]]

# release 2.0's power, 7% under release 1.1's 311.1 mW on the same workload window
[[goal]]
figure = "power_mw"
max = 290.0

# The kit's extra rules ran and passed on the tile. At the top they are left out, as a release run of over
# 10,000 cells leaves them out, since they take over an hour on this die.
[decks]
extra_rules = false
