import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level

action = sys.argv[1]
tech, design = level.open_design()
config = level.Config(design, "flow/top/config.tcl")
design.readDb(sys.argv[2])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
prefix = "spare_"
physical = ("sg13g2_fill", "sg13g2_decap")


def microns(value):
    return value / dbu


def insert(target):
    rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
    area = odb.Rect(rows[0].getBBox().xMin(), rows[0].getBBox().yMin(), rows[-1].getBBox().xMax(), rows[-1].getBBox().yMax())
    columns = int(config.number("SPARE_GROUPS_X"))
    lines = int(config.number("SPARE_GROUPS_Y"))
    contents = config.pairs("SPARE_CELLS")
    tie = masters[config.text("SPARE_TIE")]
    tie_pin = [mterm.getName() for mterm in tie.getMTerms() if mterm.getSigType() == "SIGNAL"][0]
    fanout = int(config.number("SPARE_TIE_FANOUT"))
    row_height = rows[0].getBBox().dy()

    for line in range(lines):
        for column in range(columns):
            group = line * columns + column
            centre_x = area.xMin() + (2 * column + 1) * area.dx() // (2 * columns)
            centre_y = area.yMin() + (2 * line + 1) * area.dy() // (2 * lines)
            cells = []
            for name, count in contents.items():
                for copy in range(int(count)):
                    cells.append(odb.dbInst_create(block, masters[name], f"{prefix}{group}_{name[7:]}_{copy}"))

            # every input tied low through tie cells of limited fanout, outputs left open
            inputs = [iterm for cell in cells for iterm in cell.getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
            ties = []
            for start in range(0, len(inputs), fanout):
                cell = odb.dbInst_create(block, tie, f"{prefix}{group}_tie_{len(ties)}")
                net = odb.dbNet_create(block, f"{prefix}{group}_low_{len(ties)}")
                cell.findITerm(tie_pin).connect(net)
                for iterm in inputs[start:start + fanout]:
                    iterm.connect(net)
                net.setDoNotTouch(True)
                ties.append(cell)

            # supplies joined here, since global_connect skips cells marked dont_touch
            members = cells + ties
            for cell in members:
                for iterm in cell.getITerms():
                    supply = {"POWER": "VDD", "GROUND": "VSS"}.get(iterm.getMTerm().getSigType())
                    if supply:
                        iterm.connect(block.findNet(supply))

            # three rows about the group centre, legalized with the rest
            width = sum(cell.getMaster().getWidth() for cell in members)
            per_row = math.ceil(width / 3)
            x = y = 0
            base_y = centre_y - row_height - row_height // 2
            for cell in members:
                if x > per_row:
                    x, y = 0, y + 1
                cell.setLocation(centre_x - per_row // 2 + x, base_y + y * row_height)
                cell.setPlacementStatus("PLACED")
                x += cell.getMaster().getWidth()
                # spare flops stay free, since the tree builder stops on a dont_touch flop
                if "dfrbp" not in cell.getMaster().getName():
                    cell.setDoNotTouch(True)
    print(f"spare cells: {lines * columns} groups")
    design.writeDb(target)


def report(path):
    groups = {}
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(physical):
            continue
        if inst.getName().startswith(prefix):
            group = inst.getName()[len(prefix):].split("_")[0]
            groups.setdefault(int(group), []).append(inst)
        else:
            others.append(inst)
    if not groups:
        sys.exit("spare cells: none found")

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    centres = {}
    for group, cells in groups.items():
        points = [centre(cell) for cell in cells]
        centres[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    logic = sum(1 for cells in groups.values() for cell in cells if cell.getMaster().getName() != config.text("SPARE_TIE"))
    instances = len(others) + sum(len(cells) for cells in groups.values())
    share = 100.0 * logic / instances
    farthest = (0.0, None)
    for inst in others + [cell for cells in groups.values() for cell in cells]:
        x, y = centre(inst)
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in centres.values())
        if distance > farthest[0]:
            farthest = (distance, inst.getName())
    limit = config.number("SPARE_DISTANCE")
    floor = config.number("SPARE_SHARE")

    with open(path, "w") as out:
        out.write(f"{len(groups)} spare-cell groups, {logic} spare logic cells and their tie cells\n")
        out.write(f"share {share:.2f} % of {instances} instances (fill, decap and macros aside), floor {floor:.1f} %\n")
        out.write(f"farthest cell {microns(farthest[0]):.1f} um from a group centre ({farthest[1]}), limit {limit:.0f} um\n\n")
        out.write("group  x_um      y_um      cells\n")
        for group in sorted(groups):
            gx, gy = centres[group]
            kinds = {}
            for cell in groups[group]:
                name = cell.getMaster().getName()
                kinds[name] = kinds.get(name, 0) + 1
            listing = " ".join(f"{name}x{count}" for name, count in sorted(kinds.items()))
            out.write(f"{group:<6d} {microns(gx):<9.1f} {microns(gy):<9.1f} {listing}\n")
        out.write("\ninstance  cell  x_um  y_um\n")
        for group in sorted(groups):
            for cell in sorted(groups[group], key=lambda inst: inst.getName()):
                x, y = cell.getLocation()
                out.write(f"{cell.getName()} {cell.getMaster().getName()} {microns(x):.2f} {microns(y):.2f}\n")
    print(f"spare cells: {share:.2f} %, farthest cell {microns(farthest[0]):.1f} um")
    if share < floor or microns(farthest[0]) > limit:
        sys.exit("spare cells: share or spread missed")


if action == "insert":
    insert(sys.argv[3])
elif action == "report":
    report(sys.argv[3])
else:
    sys.exit(f"spare cells: unknown action {action}")
