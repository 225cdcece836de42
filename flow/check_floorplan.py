import argparse
import fnmatch
import os
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD, so the script runs itself again under its interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "lib"))

import level
import pins

SIGNAL_LAYERS = ("Metal1", "Metal5")
TRACK_PITCH = (0.48, 0.42)
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

parser = argparse.ArgumentParser(description="hold a placed database and the flow settings to the floorplan and scan targets")
parser.add_argument("--db", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

for path in (arguments.db, arguments.config):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} does not exist")
tech, design = level.open_design()
config = level.Config(design, arguments.config)
design.readDb(arguments.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def units(microns):
    return int(round(microns * dbu))


def microns(value):
    return value / dbu


# utilization: cells and macros over the core, fill and decap aside
macro_masters = set(config.list("MACROS"))
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().getName() in macro_masters]
cells = [inst for inst in instances if inst.getMaster().getName() not in macro_masters
         and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
utilization = 100.0 * area / (core.dx() * core.dy())
low, high = (float(value) for value in config.list("FP_UTIL_WINDOW"))
print(f"utilization {utilization:.1f} % (window {low} to {high})")
if not low <= utilization <= high:
    miss(f"utilization {utilization:.1f} % is outside {low} to {high} %")
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
if unplaced:
    miss(f"{len(unplaced)} instances unplaced, for example {unplaced[0]}")
floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in instances for iterm in inst.getITerms()
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
if floating:
    miss(f"{len(floating)} supply pins on no net, for example {floating[0]}")

# macros: orientation, edge, corner, spacing, grid
grid = units(config.number("MFG_GRID"))
gap = units(config.number("FP_MACRO_GAP"))
roles = config.pairs("FP_MACROS")
found = {}
for role, where in roles.items():
    edge, end, orient = config.words(where)
    matching = [inst for inst in macros if role in inst.getName().replace("/", ".").split(".")]
    if len(matching) != 1:
        miss(f"{len(matching)} macros match {role}")
        continue
    inst = matching[0]
    box = inst.getBBox()
    found[role] = (edge, end, inst)
    print(f"{role} {inst.getName()} {inst.getOrient()} at {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}")
    if inst.getOrient() != orient:
        miss(f"{role} is {inst.getOrient()}, not {orient}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"{role} is {inst.getPlacementStatus()}, not fixed")
    if box.xMin() % grid or box.yMin() % grid:
        miss(f"{role} is off the manufacturing grid")
    if edge == "south" and box.yMin() != core.yMin():
        miss(f"{role} is not on the south edge of the core")
    if edge == "north" and box.yMax() != core.yMax():
        miss(f"{role} is not on the north edge of the core")
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
            and box.yMax() <= core.yMax()):
        miss(f"{role} is outside the core")
for edge in ("south", "north"):
    row = sorted((item for item in found.values() if item[0] == edge), key=lambda item: item[2].getBBox().xMin())
    if row and row[0][1] == "west" and row[0][2].getBBox().xMin() != core.xMin():
        miss(f"{row[0][2].getName()} is not at the west end of the {edge} edge")
    for left, right in zip(row, row[1:]):
        space = right[2].getBBox().xMin() - left[2].getBBox().xMax()
        if space != gap:
            miss(f"{left[2].getName()} and {right[2].getName()} are {microns(space):.3f} um apart, not {microns(gap)}")
        soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()
                and blockage.getBBox().xMin() <= left[2].getBBox().xMax()
                and blockage.getBBox().xMax() >= right[2].getBBox().xMin()]
        if not soft:
            miss(f"no soft blockage between {left[2].getName()} and {right[2].getName()}")

# keep-outs: a halo on every macro and no row under it
halo = units(config.number("FP_MACRO_HALO"))
for inst in macros:
    if inst.getHalo() is None:
        miss(f"{inst.getName()} has no halo")
        continue
    keep_out = inst.getTransformedHalo()
    box = inst.getBBox()
    left, bottom = box.xMin() - keep_out.xMin(), box.yMin() - keep_out.yMin()
    right, top = box.xMax() + keep_out.xMax(), box.yMax() + keep_out.yMax()
    if min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) < halo:
        miss(f"{inst.getName()} has a halo under {microns(halo)} um")
    for row in block.getRows():
        area_box = row.getBBox()
        if area_box.xMin() < right and area_box.xMax() > left and area_box.yMin() < top and area_box.yMax() > bottom:
            miss(f"row {row.getName()} runs under the halo of {inst.getName()}")
            break

# pins by prefix: side, layer, position
placed = set()
sides = config.list("FP_PIN_SIDES")
corner_span = units(config.number("FP_PIN_CORNER_SPAN"))
north_west = [item[2] for item in found.values() if item[0] == "north" and item[1] == "west"]
for side, layer_name, patterns in zip(sides[0::3], sides[1::3], sides[2::3]):
    for bterm in pins.match(block, config.words(patterns)):
        placed.add(bterm.getName())
        actual = pins.side_of(block, bterm)
        if actual != side:
            miss(f"port {bterm.getName()} is on the {actual} edge, not {side}")
            continue
        box = next(iter(next(iter(bterm.getBPins())).getBoxes()))
        if box.getTechLayer().getName() != layer_name:
            miss(f"port {bterm.getName()} is on {box.getTechLayer().getName()}, not {layer_name}")
        if side == "east" and box.yMin() < core.yMax() - corner_span:
            miss(f"port {bterm.getName()} is more than {microns(corner_span)} um from the north-east corner")
        if side == "north" and north_west and box.xMin() < north_west[0].getBBox().xMax():
            miss(f"port {bterm.getName()} is not east of {north_west[0].getName()}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if bterm.getName() not in placed:
        miss(f"port {bterm.getName()} has no side in FP_PIN_SIDES")

# routing layers: signals on Metal1 to Metal5
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
allowed = layers[layers.index(SIGNAL_LAYERS[0]):layers.index(SIGNAL_LAYERS[1]) + 1]
signal_layers = config.list("FP_SIGNAL_LAYERS")
routing_layers = config.list("FP_ROUTING_LAYERS")
if tuple(signal_layers) != SIGNAL_LAYERS:
    miss(f"FP_SIGNAL_LAYERS is {' '.join(signal_layers)}, not {' '.join(SIGNAL_LAYERS)}")
for name in routing_layers:
    if name not in allowed:
        miss(f"FP_ROUTING_LAYERS names {name}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
pitch = [units(value) for value in TRACK_PITCH]
for name in allowed:
    tracks = block.findTrackGrid(tech.getDB().getTech().findLayer(name))
    if tracks is None:
        miss(f"no tracks on {name}")
        continue
    x_grid, y_grid = tracks.getGridX(), tracks.getGridY()
    if len(x_grid) < 2 or len(y_grid) < 2 or x_grid[1] - x_grid[0] != pitch[0] or y_grid[1] - y_grid[0] != pitch[1]:
        miss(f"tracks on {name} are not {TRACK_PITCH[0]} by {TRACK_PITCH[1]} um")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() not in allowed:
                miss(f"port {bterm.getName()} has a shape on {box.getTechLayer().getName()}")
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getName() not in allowed:
                miss(f"net {net.getName()} is routed on {decoder.getLayer().getName()}")
                break
        opcode = decoder.next()

# scan: every flop is a scan flop, and the chains run from scan_in[i] to scan_out[i]
twins = config.pairs("SCAN_TWIN")
plain = [inst.getName() for inst in instances if inst.getMaster().getName() in twins]
scan_flops = {inst.getName(): inst for inst in instances if inst.getMaster().getName() in twins.values()}
if plain:
    miss(f"{len(plain)} flops without scan, for example {plain[0]}")
print(f"scan flops {len(scan_flops)}")


def scan_loads(net, seen):
    """SCD pins reached from a net, through buffers."""
    found_pins = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD" and inst.getName() in scan_flops:
            found_pins.append(inst)
        elif inst.getMaster().getName().startswith(BUFFERS) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found_pins.extend(scan_loads(output.getNet(), seen))
    return found_pins


def reaches_port(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(BUFFERS) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None and reaches_port(output.getNet(), port, seen):
                return True
    return False


chains = int(config.text("SCAN_CHAINS"))
scan_in, scan_out = config.text("SCAN_IN"), config.text("SCAN_OUT")
not_last = config.list("SCAN_NOT_LAST")
lengths = []
chained = set()
for index in range(chains):
    port = block.findBTerm(f"{scan_in}[{index}]")
    if port is None or port.getNet() is None:
        miss(f"no {scan_in}[{index}] port")
        continue
    current = scan_loads(port.getNet(), set())
    chain = []
    while len(current) == 1 and current[0].getName() not in chained:
        inst = current[0]
        chain.append(inst)
        chained.add(inst.getName())
        net = inst.findITerm("Q").getNet()
        current = scan_loads(net, set()) if net is not None else []
    if len(current) > 1:
        miss(f"chain {index} forks after {chain[-1].getName() if chain else scan_in}")
    if not chain:
        miss(f"chain {index} is not stitched")
        continue
    last = chain[-1]
    if not reaches_port(last.findITerm("Q").getNet(), f"{scan_out}[{index}]", set()):
        miss(f"chain {index} ends on {last.getName()}, which does not drive {scan_out}[{index}]")
    if any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in not_last):
        miss(f"chain {index} ends on the synchronizer stage {last.getName()}")
    lengths.append(len(chain))
print(f"chains {' '.join(str(length) for length in lengths)}")
if len(lengths) == chains:
    if max(lengths) - min(lengths) > 1:
        miss(f"chains are unbalanced: {' '.join(str(length) for length in lengths)}")
    if len(chained) != len(scan_flops):
        miss(f"{len(scan_flops) - len(chained)} scan flops are on no chain")

if misses:
    print(f"check_floorplan: {len(misses)} misses in {arguments.db}")
    sys.exit(1)
print(f"check_floorplan: {arguments.db} meets the floorplan and scan targets")
