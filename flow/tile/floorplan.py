import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level
import pins
import scan

out = level.environment("BUILD_DIR")
tech, design = level.open_design()
config = level.Config(design, level.environment("LEVEL_CONFIG"))
tcl = config.tcl
tcl(f"set_thread_count {config.text('THREADS')}")

# views and netlist
tech.readLef(config.text("TECH_LEF"))
tech.readLef(config.text("CELL_LEF"))
for macro in config.list("MACROS"):
    tech.readLef(config.macro_lef(macro))
tcl("read_liberty $CELL_LIB(slow)")
for macro in config.list("MACROS"):
    tcl(f"read_liberty {config.macro_lib(macro, 'slow')}")
design.readVerilog(f"{out}/1_synth.v")
design.link(config.text("DESIGN"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def units(microns):
    return int(round(microns * dbu))


# one tie cell per load, then the mapper's buffers go, since repair buffers the nets by their placement
tcl("repair_tie_fanout [lindex $TIE_LO 0]/[lindex $TIE_LO 1]")
tcl("repair_tie_fanout [lindex $TIE_HI 0]/[lindex $TIE_HI 1]")
tcl("remove_buffers")

# outline, rows and tracks
margin_x, margin_y = (float(value) for value in config.list("FP_CORE_MARGIN"))
width = config.number("FP_CORE_WIDTH")
height = config.number("FP_CORE_HEIGHT")
tcl(f"initialize_floorplan -site $SITE -die_area {{0 0 {width + 2 * margin_x} {height + 2 * margin_y}}} "
    f"-core_area {{{margin_x} {margin_y} {width + margin_x} {height + margin_y}}}")
pitch_x, pitch_y = config.list("FP_TRACK_PITCH")
low, high = config.list("FP_SIGNAL_LAYERS")
routing = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
names = [layer.getName() for layer in routing]
for name in names[names.index(low):names.index(high) + 1]:
    tcl(f"make_tracks {name} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
for name in names[names.index(high) + 1:]:
    tcl(f"make_tracks {name}")
core = block.getCoreArea()

# macros by role: the instance of a kit macro whose hierarchical name holds the role
macro_masters = set(config.list("MACROS"))
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in macro_masters]
roles = config.pairs("FP_MACROS")
if len(macros) != len(roles):
    sys.exit(f"floorplan: {len(macros)} macros in the netlist, {len(roles)} in FP_MACROS")
gap = units(config.number("FP_MACRO_GAP"))
halo = units(config.number("FP_MACRO_HALO"))
pin_halo = units(config.number("FP_MACRO_PIN_HALO"))
grid = units(config.number("MFG_GRID"))
placed = {}
for role, where in roles.items():
    found = [inst for inst in macros if role in inst.getName().replace("/", ".").split(".")]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros match {role}")
    inst = found[0]
    edge, end, orient = config.words(where)
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    size_x, size_y = box.getDX(), box.getDY()
    # side by side along the edge, the first from its end and the next one gap away
    neighbours = [other for other in placed.values() if other[0] == edge]
    if end == "west":
        x = core.xMin() + sum(other[1] + gap for other in neighbours)
    else:
        x = core.xMax() - size_x - sum(other[1] + gap for other in neighbours)
    y = core.yMin() if edge == "south" else core.yMax() - size_y
    x -= x % grid
    y -= y % grid
    inst.setLocation(x - box.xMin(), y - box.yMin())
    inst.setPlacementStatus("FIRM")
    # halo in the macro's own frame: its pin edge is the bottom one in R0
    odb.dbBox_create(inst, halo, pin_halo, halo, halo)
    placed[role] = (edge, size_x, inst)

# the halos close the channel between macros that share an edge, and a soft blockage over its mouth
# keeps the global placer's cells out while repair may still put buffers there
mouth = units(config.number("FP_CHANNEL_MOUTH"))
for edge in ("south", "north"):
    row = sorted((item[2] for item in placed.values() if item[0] == edge), key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(row, row[1:]):
        top = max(left.getBBox().yMax(), right.getBBox().yMax())
        bottom = min(left.getBBox().yMin(), right.getBBox().yMin())
        if edge == "south":
            top += pin_halo + mouth
        else:
            bottom -= pin_halo + mouth
        blockage = odb.dbBlockage_create(block, left.getBBox().xMax(), bottom, right.getBBox().xMin(), top)
        blockage.setSoft()

# rows stop at the halos
tcl(f"cut_rows -halo_width_x {config.number('FP_MACRO_HALO')} -halo_width_y {config.number('FP_MACRO_PIN_HALO')}")

# pins: the north edge east of the north-west macro, the east edge near the north-east corner
die = block.getDieArea()
north_west = min((item[2] for item in placed.values() if item[0] == "north"), key=lambda inst: inst.getBBox().xMin())
corner_span = units(config.number("FP_PIN_CORNER_SPAN"))
sides = config.list("FP_PIN_SIDES")
placed_pins = set()
for side, layer_name, patterns in zip(sides[0::3], sides[1::3], sides[2::3]):
    bterms = pins.match(block, config.words(patterns))
    layer = tech.getDB().getTech().findLayer(layer_name)
    if layer.getDirection() == "VERTICAL":
        pitch = units(float(pitch_x))
    else:
        pitch = units(float(pitch_y))
    if side == "north":
        start, end = north_west.getBBox().xMax() + 2 * halo, core.xMax()
    elif side == "east":
        start, end = core.yMax() - corner_span, core.yMax()
    else:
        sys.exit(f"floorplan: no rule for pins on the {side} edge")
    # spacing of at least four tracks keeps neighbouring pins apart
    pins.place(block, bterms, side, layer_name, start, end, 4 * pitch, units(1.0))
    placed_pins.update(bterm.getName() for bterm in bterms)
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed_pins]
if missing:
    sys.exit(f"floorplan: no side for ports {' '.join(missing)}")

# scan flops before the grid, since scan replacement on a gridded database is unsafe
twins = config.pairs("SCAN_TWIN")
replaced = scan.replace(block, twins, config.text("SCAN_ENABLE"))

# report
core_area = core.dx() * core.dy() / dbu ** 2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if inst.getMaster().getName() not in macro_masters) / dbu ** 2
os.makedirs(f"{out}/reports", exist_ok=True)
with open(f"{out}/reports/floorplan.txt", "w") as report:
    report.write(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.0f} um2\n")
    report.write(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um\n")
    for role, (edge, size_x, inst) in placed.items():
        box = inst.getBBox()
        report.write(f"{role} {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}\n")
    report.write(f"scan flops {replaced}\n")
    report.write(f"cells {len(block.getInsts()) - len(macros)}, {cell_area:.0f} um2\n")
    report.write(f"macros {macro_area:.0f} um2\n")
    report.write(f"utilization {100 * (cell_area + macro_area) / core_area:.1f} %\n")

design.writeDb(f"{out}/2_1_floorplan.odb")
