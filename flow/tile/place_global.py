import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import level
import scan

out = level.environment("BUILD_DIR")
tech, design = level.open_design()
config = level.Config(design, level.environment("LEVEL_CONFIG"))
tcl = config.tcl
library = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib")
tcl(f"source {library}/open.tcl")
tcl("open_stage 2_floorplan.odb")
tcl("set_dont_use [get_lib_cells $DONT_USE]")
tcl("set_routing_layers -signal [join $FP_ROUTING_LAYERS -]")

# global placement
options = ["-density", config.text("PLACE_DENSITY")]
if config.text("PLACE_TIMING_DRIVEN") == "1":
    options.append("-timing_driven")
if config.text("PLACE_ROUTABILITY_DRIVEN") == "1":
    options.append("-routability_driven")
tcl(f"global_placement {' '.join(options)}")

# scan chains by location, serpentine over bands of four rows
block = design.getBlock()
scan_masters = set(config.pairs("SCAN_TWIN").values())
band = int(4 * config.number("ROW_HEIGHT") * block.getDbUnitsPerMicron())
chains = scan.stitch(block, scan_masters, int(config.text("SCAN_CHAINS")), config.text("SCAN_IN"),
                     config.text("SCAN_OUT"), config.list("SCAN_NOT_LAST"), band)
with open(f"{out}/reports/scan_chains.txt", "w") as report:
    for index, (length, first, last) in enumerate(chains):
        report.write(f"chain {index}: {length} flops, {first} to {last}\n")

tcl("global_connect")
tcl("check_constraints")
tcl("save_stage 3_1_gpl.odb")
