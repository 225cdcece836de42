import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level

source, target = sys.argv[1], sys.argv[2]
tech, design = level.open_design()
config = level.Config(design, "flow/top/config.tcl")
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = tech.getDB().getTech()
die = block.getDieArea()


def units(microns):
    return int(round(microns * dbu))


nets = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
tile_layer = config.text("PDN_TILE_LAYER")
strap_layer = layers.findLayer(config.text("PDN_STRAP_LAYER"))
bar_layer = layers.findLayer(config.text("PDN_BAR_LAYER"))
wires = {net.getName(): odb.dbSWire_create(net, "ROUTED") for net in nets.values()}

# the tiles' supply straps, from their pins in the placed orientation
straps = set()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() not in nets:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != tile_layer:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for point in corners:
                    transform.apply(point)
                xs = sorted(point.x() for point in corners)
                ys = sorted(point.y() for point in corners)
                if ys[1] - ys[0] > xs[1] - xs[0]:
                    straps.add((nets[mterm.getSigType()].getName(), xs[0], xs[1]))
if not straps:
    sys.exit(f"power: no {tile_layer} supply straps found on the tiles")

# two feed bars along each of the north and south edges, the outer net nearer the edge
edge_gap = units(config.number("PDN_EDGE_GAP"))
bar_width = units(config.number("PDN_BAR_WIDTH"))
bar_gap = units(config.number("PDN_BAR_GAP"))
outer = config.text("PDN_OUTER_NET")
inner = "VDD" if outer == "VSS" else "VSS"
reach = {outer: edge_gap, inner: edge_gap + bar_width + bar_gap}
for name, start in reach.items():
    for y1, y2 in ((die.yMin() + start, die.yMin() + start + bar_width),
                   (die.yMax() - start - bar_width, die.yMax() - start)):
        odb.dbSBox_create(wires[name], bar_layer, die.xMin() + edge_gap, y1, die.xMax() - edge_gap, y2, "STRIPE")

# straps over every tile strap, from the bar of their own net on one edge to the other
half = units(config.number("PDN_STRAP_WIDTH")) // 2
centres = {}
for name, x1, x2 in sorted(straps, key=lambda strap: (strap[1], strap[2], strap[0])):
    centre = (x1 + x2) // 2
    centre -= centre % units(config.number("MFG_GRID"))
    if centres.setdefault(centre, name) != name:
        sys.exit(f"power: tile straps of both nets at x {centre / dbu}")
    odb.dbSBox_create(wires[name], strap_layer, centre - half, die.yMin() + reach[name],
                      centre + half, die.yMax() - reach[name], "STRIPE")

# taps: the straps nearest to even spacing along each edge run on to the die edge as pins
count = int(config.number("PDN_TAPS_PER_EDGE"))
depth = units(config.number("PDN_TAP_DEPTH"))
width = die.dx()
sources = []
for name, net in ((net.getName(), net) for net in nets.values()):
    bterm = block.findBTerm(name) or odb.dbBTerm_create(net, name)
    bterm.setSigType(net.getSigType())
    bterm.setIoType("INOUT")
    bterm.setSpecial()
    own = sorted(centre for centre, owner in centres.items() if owner == name)
    chosen = []
    for index in range(count):
        goal = die.xMin() + width * (2 * index + 1) // (2 * count)
        chosen.append(min((centre for centre in own if centre not in chosen), key=lambda centre: abs(centre - goal)))
    for centre in sorted(chosen):
        for edge, y1, y2 in (("south", die.yMin(), die.yMin() + reach[name]),
                             ("north", die.yMax() - reach[name], die.yMax())):
            odb.dbSBox_create(wires[name], strap_layer, centre - half, y1, centre + half, y2, "STRIPE")
            bpin = odb.dbBPin_create(bterm)
            pin_y = (y1, y1 + depth) if edge == "south" else (y2 - depth, y2)
            odb.dbBox_create(bpin, strap_layer, centre - half, pin_y[0], centre + half, pin_y[1])
            bpin.setPlacementStatus("FIRM")
            sources.append((name, edge, centre / dbu, (pin_y[0] + pin_y[1]) / 2 / dbu))

reports = config.text("REPORTS")
os.makedirs(reports, exist_ok=True)
with open(f"{reports}/power_sources.txt", "w") as out:
    out.write(f"# {count} {strap_layer.getName()} taps per rail on the north and the south edge\n")
    out.write("# net edge x_um y_um\n")
    for name, edge, x, y in sources:
        out.write(f"# {name} {edge} {x:.3f} {y:.3f}\n")
    out.write("[power]\n")
    for name in ("VDD", "VSS"):
        points = ", ".join(f'["{strap_layer.getName()}", {x:.3f}, {y:.3f}]' for net, edge, x, y in sources if net == name)
        out.write(f"sources.{name} = [{points}]\n")
print(f"power: {len(centres)} {strap_layer.getName()} straps, {len(sources)} taps")

design.writeDb(target)
