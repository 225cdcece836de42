import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level

database = sys.argv[1]
tech, design = level.open_design()
config = level.Config(design, "flow/top/config.tcl")
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layer_name = config.text("PDN_STRAP_LAYER")
wide = int(round(config.number("PDN_WIDE_SPACING") * dbu))
run = int(round(config.number("PDN_WIDE_RUN") * dbu))

# every shape on the layer: supply and signal wires, pins, and the tiles' own shapes
shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == layer_name:
                shapes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # signal routes end on Metal5, so one on the layer stops the check rather than being read
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT) \
                    and decoder.getLayer().getName() == layer_name:
                sys.exit(f"tm2 spacing: signal net {net.getName()} is routed on {layer_name}, which this check does not read")
            step = decoder.next()
for bterm in block.getBTerms():
    name = bterm.getNet().getName() if bterm.getNet() else bterm.getName()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    boxes = [box for box in master.getObstructions()]
    boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    for box in boxes:
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
            sys.exit(f"tm2 spacing: {inst.getName()} has shapes on {layer_name}, which this check does not read")

# a pair breaks the rule where one is wider than the limit, they run side by side
# for more than the run length, and the gap between them is under the limit
violations = []
closest = None
for index, (net_a, *a) in enumerate(shapes):
    for net_b, *b in shapes[index + 1:]:
        gap_x = max(b[0] - a[2], a[0] - b[2])
        gap_y = max(b[1] - a[3], a[1] - b[3])
        if gap_x <= 0 and gap_y <= 0:
            if net_a != net_b:
                violations.append(f"short {net_a} {net_b} at {a[0] / dbu:.3f} {a[1] / dbu:.3f}")
            continue
        if gap_x > 0 and gap_y > 0:
            continue
        width = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
        if gap_x > 0:
            gap, parallel = gap_x, min(a[3], b[3]) - max(a[1], b[1])
        else:
            gap, parallel = gap_y, min(a[2], b[2]) - max(a[0], b[0])
        if width > wide and parallel > run:
            if closest is None or gap < closest[0]:
                closest = (gap, net_a, net_b, a, b)
            if gap < wide:
                violations.append(f"{net_a} {net_b} {gap / dbu:.3f} um apart over {parallel / dbu:.1f} um "
                                  f"at x {max(a[0], b[0]) / dbu:.3f} y {max(a[1], b[1]) / dbu:.3f}")

reports = config.text("REPORTS")
os.makedirs(reports, exist_ok=True)
lines = [f"{database}: {len(shapes)} shapes on {layer_name}"]
if closest:
    gap, net_a, net_b, a, b = closest
    lines.append(f"closest wide pair {gap / dbu:.3f} um ({net_a} at x {a[0] / dbu:.3f}, {net_b} at x {b[0] / dbu:.3f})")
lines.extend(violations)
lines.append(f"{'FAIL' if violations else 'PASS'} {len(violations)} violations of {wide / dbu:.1f} um "
             f"beside lines wider than {wide / dbu:.1f} um over {run / dbu:.1f} um")
with open(f"{reports}/tm2_spacing.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if violations or not shapes else 0)
