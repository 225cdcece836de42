import math
import os
import re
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


def in_use(inst, tie_net):
    """A spare is in use when an input leaves the tie nets or an output has a load, and a tie cell when its net
    reaches a cell that is no spare. A flop's clock pin on a clock net does not count, as in the tile."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            loads = [other for other in net.getITerms() if other.getInst().getId() != inst.getId()]
            if tie_net.fullmatch(net.getName()):
                loads = [other for other in loads if not other.getInst().getName().startswith(prefix)]
            if loads or net.getBTerms():
                return True
        elif not tie_net.fullmatch(net.getName()) and \
                not (iterm.getSigType() == "CLOCK" and net.getSigType() == "CLOCK"):
            return True
    return False


def read_functions(path):
    functions = {}
    if not path:
        return functions
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                sys.exit(f"spare cells: {path} line {number} has no function")
            functions[words[0]] = words[1].strip()
    return functions


def report(path, functions):
    groups = {}
    others = []
    used = {}
    tie_net = re.compile(rf"{prefix}\d+_low(_\d+)?")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(physical):
            continue
        if inst.getName().startswith(prefix) and in_use(inst, tie_net):
            used[inst.getName()] = functions.get(inst.getName())
            others.append(inst)
        elif inst.getName().startswith(prefix):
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
        if used:
            out.write(f"{len(used)} spare cells used, kept apart from the groups and counted with the design\n")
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
        if used:
            out.write("\nused instance  cell  x_um  y_um  function\n")
            for inst in sorted((block.findInst(name) for name in used), key=lambda inst: level.natural_key(inst.getName())):
                x, y = inst.getLocation()
                out.write(f"{inst.getName()} {inst.getMaster().getName()} {microns(x):.2f} {microns(y):.2f} "
                          f"{used[inst.getName()] or '-'}\n")
    print(f"spare cells: {share:.2f} %, farthest cell {microns(farthest[0]):.1f} um"
          + (f", {len(used)} used" if used else ""))
    if share < floor or microns(farthest[0]) > limit:
        sys.exit("spare cells: share or spread missed")
    unnamed = sorted(name for name, function in used.items() if function is None)
    if unnamed:
        sys.exit(f"spare cells: {len(unnamed)} used spares have no function in the table, first {unnamed[0]}")
    unused = sorted(set(functions) - set(used))
    if unused:
        sys.exit(f"spare cells: {len(unused)} spares in the function table are not in use, first {unused[0]}")


if action == "report":
    # the function table of the ECO's used spares, INSTANCE FUNCTION a line
    report(sys.argv[3], read_functions(sys.argv[4] if len(sys.argv) > 4 else os.environ.get("SPARE_FUNCTIONS")))
else:
    sys.exit(f"spare cells: unknown action {action}")
