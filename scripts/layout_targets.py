import argparse
import math
import os
import re
import sys

import odb

NAME = "layout_targets"
TILE_UTILIZATION = 52.0
TILE_UTILIZATION_WINDOW = 3.0
CHANNEL_MAX = 25.0
DECAP_MIN = 4.0
SPARE_MIN = 1.0
SPARE_REACH = 150.0


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Layout targets that the sign-off command does not measure.")
    parser.add_argument("--tile", help="final database of tvd_tile")
    parser.add_argument("--top", help="final database of tvd_top")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--group-gap", type=float, default=20.0,
                        help="spare cells closer than this (um) form one group")
    return parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"cannot read {path}")
    return db.getChip().getBlock()


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if "decap" in name:
        return "decap"
    if master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "cell"


def spare_in_use(inst, prefix):
    """A spare cell is in use when an input leaves the spare tie nets or an output drives a load, and a tie cell
    when its net reaches a cell that is no spare. A flop's clock pin on a clock net does not count, because the
    tile's spare flops are clocked from its tree while unused."""
    tie_net = re.compile(rf"{re.escape(prefix)}\d+_low(_\d+)?")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        others = [other for other in net.getITerms() if other.getInst().getId() != inst.getId()]
        if iterm.isOutputSignal():
            if tie_net.fullmatch(net.getName()):
                others = [other for other in others if not other.getInst().getName().startswith(prefix)]
            if others or net.getBTerms():
                return True
        elif not tie_net.fullmatch(net.getName()) and \
                not (iterm.getSigType() == "CLOCK" and net.getSigType() == "CLOCK"):
            return True
    return False


def rect(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box, dbu):
    return box.dx() * box.dy() / dbu ** 2


def overlap(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


class Level:
    def __init__(self, name, block):
        self.name = name
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.groups = {"cell": [], "macro": [], "decap": [], "fill": [], "tap": []}
        for inst in block.getInsts():
            if not inst.isPlaced():
                raise CheckError(f"{name}: {inst.getName()} is not placed")
            self.groups[kind(inst)].append(inst)

    def utilization(self):
        core = self.block.getCoreArea()
        used = sum(area(rect(inst), self.dbu) for inst in self.groups["cell"] + self.groups["macro"])
        return 100.0 * used / area(core, self.dbu)

    def row_area(self):
        rows = list(self.block.getRows())
        if not rows:
            raise CheckError(f"{self.name}: no rows")
        total = 0.0
        for row in rows:
            box = row.getBBox()
            covered = sum(overlap(box, rect(inst)) for inst in self.groups["macro"])
            total += (box.dx() * box.dy() - covered) / self.dbu ** 2
        return total

    def row_utilization(self):
        return 100.0 * sum(area(rect(inst), self.dbu) for inst in self.groups["cell"]) / self.row_area()

    def decap_share(self):
        row_area = self.row_area()
        logic = sum(area(rect(inst), self.dbu) for inst in self.groups["cell"])
        decap = sum(area(rect(inst), self.dbu) for inst in self.groups["decap"])
        free = row_area - logic
        if free <= 0:
            raise CheckError(f"{self.name}: no free row area")
        return 100.0 * decap / free, decap, free

    def spares(self, prefix, gap):
        named = [inst for inst in self.groups["cell"] if inst.getName().startswith(prefix)]
        used = {inst.getName() for inst in named if spare_in_use(inst, prefix)}
        spares = [inst for inst in named if inst.getName() not in used]
        counted = len(self.groups["cell"]) + len(self.groups["macro"])
        reach = gap * self.dbu
        parent = list(range(len(spares)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        boxes = [rect(inst) for inst in spares]
        buckets = {}
        size = max(int(reach), 1)
        for index, box in enumerate(boxes):
            key = (box.xMin() // size, box.yMin() // size)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other in buckets.get((key[0] + dx, key[1] + dy), []):
                        near = boxes[other]
                        if max(near.xMin() - box.xMax(), box.xMin() - near.xMax()) <= reach and \
                                max(near.yMin() - box.yMax(), box.yMin() - near.yMax()) <= reach:
                            parent[root(index)] = root(other)
            buckets.setdefault(key, []).append(index)
        clusters = {}
        for index, box in enumerate(boxes):
            group = clusters.setdefault(root(index), [box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0])
            group[0] = min(group[0], box.xMin())
            group[1] = min(group[1], box.yMin())
            group[2] = max(group[2], box.xMax())
            group[3] = max(group[3], box.yMax())
            group[4] += 1
        groups = list(clusters.values())

        # farthest cell from its nearest group
        worst = (0.0, None)
        for inst in self.groups["cell"]:
            if inst.getName().startswith(prefix) and inst.getName() not in used:
                continue
            box = rect(inst)
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            nearest = math.inf
            for group in groups:
                dx = max(group[0] - x, 0, x - group[2])
                dy = max(group[1] - y, 0, y - group[3])
                nearest = min(nearest, math.hypot(dx, dy))
            if nearest > worst[0]:
                worst = (nearest, inst.getName())
        return len(spares), counted, groups, worst[0] / self.dbu, worst[1], sorted(used)


def channel(level):
    tiles = level.groups["macro"]
    if len(tiles) != 4:
        raise CheckError(f"{level.name}: {len(tiles)} blocks, four tiles expected")
    middle = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in tiles) / 4
    west = [inst for inst in tiles if inst.getBBox().xMax() <= middle]
    east = [inst for inst in tiles if inst.getBBox().xMin() >= middle]
    if len(west) != 2 or len(east) != 2:
        raise CheckError(f"{level.name}: the tiles do not stand two west and two east")
    found = []
    for left in west:
        for right in east:
            a, b = left.getBBox(), right.getBBox()
            low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
            if high <= low:
                continue
            strip = odb.Rect(a.xMax(), low, b.xMin(), high)
            inside = [inst.getName() for inst in level.block.getInsts()
                      if not inst.getMaster().isBlock() and overlap(strip, rect(inst))]
            found.append((f"{left.getName()} to {right.getName()}", (b.xMin() - a.xMax()) / level.dbu, inside))
    if len(found) != 2:
        raise CheckError(f"{level.name}: {len(found)} west-east tile pairs side by side, two expected")
    return found


def main():
    args = arguments()
    databases = {"tvd_tile": args.tile, "tvd_top": args.top}
    # a level left out is not judged, and the output names it
    if not args.tile and not args.top:
        raise CheckError("no database given (--tile, --top)")
    levels = [Level(name, load(path)) for name, path in databases.items() if path]
    rows = []
    failures = []

    def judge(level, figure, value, limit, passed, text=None):
        rows.append((level, figure, value, limit, "pass" if passed else "FAIL"))
        if not passed:
            failures.append(text or f"{level} {figure} {value}, limit {limit}")

    for level in levels:
        utilization = level.utilization()
        if level.name == "tvd_tile":
            low, high = TILE_UTILIZATION - TILE_UTILIZATION_WINDOW, TILE_UTILIZATION + TILE_UTILIZATION_WINDOW
            judge(level.name, "utilization", f"{utilization:.1f} %", f"{low:.0f} to {high:.0f} %",
                  low <= utilization <= high)
        else:
            judge(level.name, "utilization", f"{utilization:.1f} %", "reported", True)
            judge(level.name, "row utilization", f"{level.row_utilization():.1f} %", "reported", True)

        share, decap, free = level.decap_share()
        judge(level.name, "decap share", f"{share:.2f} % ({decap:.0f} of {free:.0f} um2)", f">= {DECAP_MIN} %",
              share >= DECAP_MIN)

        count, counted, groups, farthest, cell, used = level.spares(args.spare_prefix, args.group_gap)
        percent = 100.0 * count / counted if counted else 0.0
        aside = f", {len(used)} used aside" if used else ""
        judge(level.name, "spare cells", f"{percent:.2f} % ({count} of {counted}, {len(groups)} groups{aside})",
              f">= {SPARE_MIN} %", percent >= SPARE_MIN and count > 0)
        reach = f"{farthest:.1f} um ({cell})" if groups else "no group"
        judge(level.name, "spare reach", reach, f"<= {SPARE_REACH:.0f} um", bool(groups) and farthest <= SPARE_REACH,
              f"{level.name}: farthest cell {reach} from a spare group" if groups else f"{level.name}: no spare group")

    for pair, width, inside in channel(levels[-1]) if args.top else []:
        judge("tvd_top", f"channel {pair}", f"{width:.2f} um, {len(inside)} cells", f"< {CHANNEL_MAX:.0f} um, none",
              width < CHANNEL_MAX and not inside,
              f"channel {pair} {width:.2f} um with {len(inside)} cells" + (f", first {inside[0]}" if inside else ""))

    print(f"{'level':<9} {'figure':<34} {'value':<46} {'limit':<16} status")
    for level, figure, value, limit, status in rows:
        print(f"{level:<9} {figure:<34} {value:<46} {limit:<16} {status}")
    judged = "; ".join(f"{name} {path}" if path else f"{name} not judged" for name, path in databases.items())
    print(f"databases: {judged}; fill and decap excluded from utilization")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
