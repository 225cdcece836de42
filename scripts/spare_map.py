import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow", "lib"))

import odb

import level

NAME = "spare_map"
TILES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]
TOP_PREFIX = "spare_"

# orientations as the matrices that take master coordinates to placed coordinates
ORIENTS = {
    "R0": (1, 0, 0, 1),
    "R90": (0, -1, 1, 0),
    "R180": (-1, 0, 0, -1),
    "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1),
    "MYR90": (0, -1, -1, 0),
    "MX": (1, 0, 0, -1),
    "MXR90": (0, 1, 1, 0),
}


class MapError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Map of the spare cells of tvd_top and its four tile copies.")
    parser.add_argument("--top-odb", default="build/tvd_top/6_final.odb")
    parser.add_argument("--tile-odb", default="build/tvd_tile/6_final.odb")
    parser.add_argument("--out", default="build/handoff/spare_map.tsv")
    return parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        raise MapError(f"missing database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise MapError(f"cannot read {path}")
    return db.getChip().getBlock()


class Placement:
    """Master or tile coordinates to the top's die coordinates, as an orientation and then an offset."""

    def __init__(self, orient, offset):
        self.matrix = ORIENTS[orient]
        self.offset = offset

    def point(self, x, y):
        a, b, c, d = self.matrix
        return (a * x + b * y + self.offset[0], c * x + d * y + self.offset[1])

    def box(self, x_min, y_min, x_max, y_max):
        corners = [self.point(x, y) for x in (x_min, x_max) for y in (y_min, y_max)]
        return (min(x for x, _ in corners), min(y for _, y in corners),
                max(x for x, _ in corners), max(y for _, y in corners))

    def orient(self, inner):
        a, b, c, d = self.matrix
        e, f, g, h = ORIENTS[inner]
        product = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
        return next(name for name, matrix in ORIENTS.items() if matrix == product)


IDENTITY = Placement("R0", (0, 0))


def tie_state(iterm, ties, clock_pin):
    """Net and state of one spare input: tie_low, tie_high, const_low, const_high or clock."""
    net = iterm.getNet()
    pin = iterm.getMTerm().getName()
    if net is None:
        return pin, None, None
    if net.getSigType() == "GROUND":
        return pin, net.getName(), "const_low"
    if net.getSigType() == "POWER":
        return pin, net.getName(), "const_high"
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if net.getSigType() == "CLOCK" and pin == clock_pin:
        return pin, net.getName(), "clock"
    if len(drivers) == 1 and not net.getBTerms():
        state = ties.get(drivers[0].getInst().getMaster().getName())
        if state and drivers[0].getMTerm().getName() == state[1]:
            return pin, net.getName(), state[0]
    return pin, net.getName(), None


def in_use(inst, prefix, clock_pin):
    """A spare is in use when an input leaves the spare tie nets or an output has a load, and a tie cell when its
    net reaches a cell that is no spare. The clock pin on a clock net does not count, because the tile's spare
    flops are clocked from its tree while unused. The map lists free spares only."""
    tie_net = re.compile(rf"{re.escape(prefix)}\d+_low(_\d+)?")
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
                not (iterm.getMTerm().getName() == clock_pin and net.getSigType() == "CLOCK"):
            return True
    return False


def spares(block, prefix, ties, clock_pin):
    """Groups of free spare cells by group number, with the tie cells of each group counted apart, and the spares
    in use."""
    groups = {}
    tie_cells = {}
    used = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(prefix):
            continue
        if in_use(inst, prefix, clock_pin):
            used.append(name)
            continue
        group = name[len(prefix):].split("_")[0]
        if inst.getMaster().getName() in ties:
            tie_cells.setdefault(group, []).append(inst)
            continue
        inputs = [tie_state(iterm, ties, clock_pin) for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
        groups.setdefault(group, []).append((inst, inputs))
    return groups, tie_cells, sorted(used, key=level.natural_key)


def rows(level_name, block, prefix, groups, placement, path):
    dbu = block.getDbUnitsPerMicron()
    found = []
    untied = []
    for group, cells in groups.items():
        for inst, inputs in cells:
            box = inst.getBBox()
            x_min, y_min, x_max, y_max = placement.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            name = f"{path}{inst.getName()}"
            states = []
            for pin, net, state in inputs:
                net = f"{path}{net}" if net else "-"
                if state is None:
                    untied.append(f"{name}/{pin} on net {net}")
                states.append(f"{pin}:{net}:{state or 'untied'}")
            found.append({
                "level": level_name,
                "group": f"{prefix}{group}",
                "instance": name,
                "master": inst.getMaster().getName(),
                "orient": placement.orient(inst.getOrient()),
                "origin": (x_min / dbu, y_min / dbu),
                "centre": ((x_min + x_max) / 2 / dbu, (y_min + y_max) / 2 / dbu),
                "inputs": " ".join(sorted(states)),
            })
    return found, untied


def main():
    args = arguments()
    top = load(args.top_odb)
    tile = load(args.tile_odb)

    tech, design = level.open_design()
    tile_config = level.Config(design, os.path.join(HERE, "..", "flow", "tile", "config.tcl"))
    tie_low = tile_config.list("TIE_LO")
    tie_high = tile_config.list("TIE_HI")
    ties = {tie_low[0]: ("tie_low", tie_low[1]), tie_high[0]: ("tie_high", tie_high[1])}
    tile_prefix = tile_config.text("SPARE_PREFIX")
    clock_pin = tile_config.text("SPARE_CLOCK_PIN")

    # each tile copy through its instance's orientation and origin, checked on the tile's outline
    copies = {}
    die = tile.getDieArea()
    for name in TILES:
        inst = top.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            raise MapError(f"{args.top_odb}: no tile instance {name}")
        master = inst.getMaster()
        if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()) or tuple(master.getOrigin()) != (0, 0):
            raise MapError(f"{name}: the outline of {master.getName()} in the top differs from {args.tile_odb}")
        transform = inst.getTransform()
        offset = tuple(transform.getOffset())[:2]
        placement = Placement(transform.getOrient(), offset)
        outline = placement.box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
        bbox = inst.getBBox()
        if outline != (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
            raise MapError(f"{name}: the tile outline maps to {outline}, not onto the copy's box")
        copies[name] = placement

    top_spares = spares(top, TOP_PREFIX, ties, clock_pin)
    tile_spares = spares(tile, tile_prefix, ties, clock_pin)
    levels = [("top", top, TOP_PREFIX, top_spares, IDENTITY, "")]
    levels += [(name, tile, tile_prefix, tile_spares, copies[name], f"{name}/") for name in TILES]
    table = []
    untied = []
    summary = []
    used = []
    for level_name, block, prefix, (groups, tie_cells, in_use_here), placement, path in levels:
        if not groups:
            raise MapError(f"{level_name}: no spare cells named {prefix}*")
        used += [f"{path}{name}" for name in in_use_here]
        found, missed = rows(level_name, block, prefix, groups, placement, path)
        table += found
        untied += missed
        summary.append((level_name, len(groups), len(found), sum(len(cells) for cells in tie_cells.values())))

    order = {name: index for index, (name, *_) in enumerate(levels)}
    table.sort(key=lambda row: (order[row["level"]], level.natural_key(row["instance"])))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("level\tgroup\tinstance\tmaster\torient\torigin_x_um\torigin_y_um\tcentre_x_um\tcentre_y_um\tinputs\n")
        for row in table:
            out.write(f"{row['level']}\t{row['group']}\t{row['instance']}\t{row['master']}\t{row['orient']}\t"
                      f"{row['origin'][0]:.3f}\t{row['origin'][1]:.3f}\t{row['centre'][0]:.3f}\t{row['centre'][1]:.3f}\t"
                      f"{row['inputs']}\n")

    print(f"{'level':<10} {'groups':>6} {'spares':>6} {'ties':>5}")
    for level_name, group_count, cell_count, tie_count in summary:
        print(f"{level_name:<10} {group_count:>6} {cell_count:>6} {tie_count:>5}")
    print(f"{'total':<10} {sum(row[1] for row in summary):>6} {sum(row[2] for row in summary):>6} "
          f"{sum(row[3] for row in summary):>5}")
    if used:
        print(f"{len(used)} spares in use left out of the map, first {used[0]}")
    print(f"map written to {args.out}")
    if untied:
        raise MapError(f"{len(untied)} spare inputs not tied, first {untied[0]}")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
