import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level

out = level.environment("BUILD_DIR")
tech, design = level.open_design()
config = level.Config(design, level.environment("LEVEL_CONFIG"))
tcl = config.tcl
library = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib")
tcl(f"source {library}/open.tcl")
tcl("read_db $out/3_2_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
prefix = config.text("SPARE_PREFIX")
radius = config.number("SPARE_RADIUS") * dbu


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def physical(master):
    return master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") \
        or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


# A register named after the port that it drives clashes with the port's net in SPEF, where the net's
# nodes would read as pins of the register, so such registers take a suffix.
renamed = 0
for inst in list(block.getInsts()):
    name = inst.getName()
    if block.findBTerm(name.replace("\\", "")) is not None:
        cut = name.find("\\[") if "\\[" in name else len(name)
        inst.rename(f"{name[:cut]}_reg{name[cut:]}")
        renamed += 1

if any(inst.getName().startswith(prefix) for inst in block.getInsts()):
    sys.exit(f"spares: the placed database already holds cells named {prefix}*")
cells = [inst for inst in block.getInsts() if not physical(inst.getMaster())]
points = [centre(inst) for inst in cells]

# one group in each grid cell that holds logic, at the cell nearest the grid cell's centre
pitch_x, pitch_y = (float(value) * dbu for value in config.list("SPARE_PITCH"))
columns = math.ceil(core.dx() / pitch_x)
rows = math.ceil(core.dy() / pitch_y)
step_x, step_y = core.dx() / columns, core.dy() / rows
sites = []
for row in range(rows):
    for column in range(columns):
        x = core.xMin() + (column + 0.5) * step_x
        y = core.yMin() + (row + 0.5) * step_y
        inside = [point for point in points if abs(point[0] - x) <= step_x / 2 and abs(point[1] - y) <= step_y / 2]
        if inside:
            sites.append(min(inside, key=lambda point: math.hypot(point[0] - x, point[1] - y)))


def uncovered(sites):
    return [point for point in points
            if all(math.hypot(point[0] - site[0], point[1] - site[1]) > radius for site in sites)]


# a grid cell that a macro mostly covers can leave logic at its edge out of reach, so such logic gets
# a group of its own where it reaches the most of it
missing = uncovered(sites)
while missing:
    best = max(missing, key=lambda site: sum(math.hypot(point[0] - site[0], point[1] - site[1]) <= radius
                                             for point in missing))
    sites.append(best)
    missing = [point for point in missing if math.hypot(point[0] - best[0], point[1] - best[1]) > radius]

# group contents, with more gates in each group when the base set stays under the share
masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
base = config.list("SPARE_GROUP")
extra = config.list("SPARE_EXTRA")
needed = math.ceil(config.number("SPARE_SHARE") / 100 * len(cells))
size = max(len(base), math.ceil(needed / len(sites)))
group = base + [extra[index % len(extra)] for index in range(size - len(base))]
tie_master, tie_pin = config.list("TIE_LO")
clock_pin = config.text("SPARE_CLOCK_PIN")

# spare flops join the clock net with the most flops, which spans the datapath, so that the root
# net stays short and the tree around them is built anyway
loads = {}
for inst in cells:
    iterm = inst.findITerm(clock_pin)
    if iterm is not None and iterm.getNet() is not None:
        loads[iterm.getNet().getName()] = loads.get(iterm.getNet().getName(), 0) + 1
clock = block.findNet(max(loads, key=loads.get))

# cells side by side in one row at the group's site; legalization then spreads them
spares = []
for index, (x, y) in enumerate(sorted(sites, key=lambda site: (round(site[1]), round(site[0])))):
    name = f"{prefix}{index:02d}"
    low = odb.dbNet_create(block, f"{name}_low")
    tie = odb.dbInst_create(block, masters[tie_master], f"{name}_tie")
    tie.findITerm(tie_pin).connect(low)
    members = [tie]
    for position, master_name in enumerate(group):
        inst = odb.dbInst_create(block, masters[master_name], f"{name}_{position}_{master_name.split('_')[1]}")
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == clock_pin:
                iterm.connect(clock)
            elif iterm.getSigType() == "SIGNAL" and iterm.isInputSignal():
                iterm.connect(low)
        members.append(inst)
        spares.append(inst)
    width = sum(inst.getMaster().getWidth() for inst in members)
    left = int(x - width / 2)
    for inst in members:
        inst.setLocation(left, int(y))
        inst.setPlacementStatus("PLACED")
        left += inst.getMaster().getWidth()

# supplies first, since global_connect skips cells that may not be touched
tcl("global_connect")
for inst in spares:
    # the tree builder stops on a flop that it may not touch, so only the gates and ties are held
    if inst.findITerm(clock_pin) is None:
        inst.setDoNotTouch(True)
for inst in block.getInsts():
    if inst.getName().startswith(prefix) and inst.getMaster().getName() == tie_master:
        inst.setDoNotTouch(True)
        inst.findITerm(tie_pin).getNet().setDoNotTouch(True)

tcl("detailed_placement")
tcl(f"check_placement -verbose -report_file_name $reports/check_placement_spares.txt")
for inst in block.getInsts():
    if inst.getName().startswith(prefix):
        inst.setPlacementStatus("FIRM")

# map and spread
groups = {}
for inst in spares:
    groups.setdefault(inst.getName()[:len(prefix) + 2], []).append(centre(inst))
group_centres = [(sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
                 for members in groups.values()]
worst = max(min(math.hypot(point[0] - site[0], point[1] - site[1]) for site in group_centres) for point in points)
with open(f"{out}/reports/spare_cells.txt", "w") as report:
    report.write("instance master x_um y_um\n")
    for inst in spares:
        x, y = inst.getLocation()
        report.write(f"{inst.getName()} {inst.getMaster().getName()} {x / dbu:.3f} {y / dbu:.3f}\n")
with open(f"{out}/reports/spares.txt", "w") as report:
    report.write(f"groups {len(groups)}, {size} gates each, {len(spares)} spare cells\n")
    report.write(f"share {100 * len(spares) / (len(cells) + len(spares) + len(groups)):.2f} % of "
                 f"{len(cells) + len(spares) + len(groups)} instances\n")
    report.write(f"farthest cell from a group {worst / dbu:.1f} um\n")
    report.write(f"spare flops clocked by {clock.getName()}\n")
    report.write(f"registers renamed apart from their port nets: {renamed}\n")

tcl("save_stage 3_3_spares.odb")
