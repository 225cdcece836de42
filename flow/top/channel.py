import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import level

database = sys.argv[1]
tech, design = level.open_design()
config = level.Config(design, "flow/top/config.tcl")
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# the channel lies between the west and the east tiles, north and south of the spine rows
tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west = max(box.xMax() for box in tiles if box.xMin() < block.getDieArea().xCenter())
east = min(box.xMin() for box in tiles if box.xMin() > block.getDieArea().xCenter())
rows = [row.getBBox() for row in block.getRows()]
spine_low = min(box.yMin() for box in rows)
spine_high = max(box.yMax() for box in rows)
halves = {"south": (block.getDieArea().yMin(), spine_low), "north": (spine_high, block.getDieArea().yMax())}

# every guide that reaches into the channel, by layer and half
usage = {}
nets = {half: set() for half in halves}
for net in block.getNets():
    for guide in net.getGuides():
        box = guide.getBox()
        if box.xMax() <= west or box.xMin() >= east:
            continue
        for half, (low, high) in halves.items():
            if box.yMax() > low and box.yMin() < high:
                key = (half, guide.getLayer().getName())
                usage.setdefault(key, set()).add(net.getName())
                nets[half].add(net.getName())

lines = [f"channel x {west / dbu:.3f} to {east / dbu:.3f} um ({(east - west) / dbu:.2f} um wide), "
         f"south of {spine_low / dbu:.3f} and north of {spine_high / dbu:.3f} um"]
for half in halves:
    lines.append(f"{half}: {len(nets[half])} nets with global routes in the channel")
    for (side, layer), names in sorted(usage.items()):
        if side != half:
            continue
        routing = tech.getDB().getTech().findLayer(layer)
        pitch = routing.getPitch()
        tracks = (east - west) // pitch if routing.getDirection() == "VERTICAL" else None
        room = f", {tracks} vertical tracks" if tracks else ", horizontal layer"
        lines.append(f"  {layer}: {len(names)} nets{room}")

congestion = os.path.join(config.text("REPORTS"), "5_1_congestion.rpt")
overflow = []
if os.path.exists(congestion):
    with open(congestion) as report:
        overflow = [line for line in report if line.strip()]
lines.append(f"congestion report: {len(overflow)} lines (gcells with overflow anywhere on the die)")
report_path = os.path.join(config.text("REPORTS"), "5_1_channel.txt")
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
