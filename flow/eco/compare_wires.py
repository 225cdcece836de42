import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import box_key, eco_nets, read_db, wire_steps  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Wiring of two databases of one layout compared net by net, with "
                                                 "special nets, instances, pins and fill.")
    parser.add_argument("start", help="database before the ECO")
    parser.add_argument("eco", help="database after the ECO")
    parser.add_argument("--nets", required=True, help="file of the ECO's nets, one a line, the only nets that may differ")
    parser.add_argument("--report", help="file to write the listing to as well")
    return parser.parse_args()


def special_steps(net):
    steps = []
    for special in net.getSWires():
        steps.append(("swire", special.getWireType(), special.getShield().getName() if special.getShield() else ""))
        for sbox in special.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                steps.append(("via", via.getName(), *sbox.getViaXY(), sbox.getWireShapeType()))
            else:
                steps.append(("box", *box_key(sbox), sbox.getWireShapeType(), sbox.getDirection(),
                              sbox.getDesignRuleWidth()))
    return steps


def instance_key(inst):
    return (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())


def bterm_key(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        shapes.extend(box_key(box) for box in bpin.getBoxes())
    return (bterm.getNet().getName() if bterm.getNet() else "", tuple(sorted(shapes)))


def fill_keys(block):
    keys = []
    for fill in block.getFills():
        rect = fill.getRect()
        keys.append((fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return sorted(keys)


def first_difference(before, after):
    for index, (old, new) in enumerate(zip(before, after)):
        if old != new:
            return f"step {index}: {old} against {new}"
    return f"{len(before)} steps against {len(after)}"


# differing entries of two maps of name to key, as lines
def differences(kind, before, after, limit=20):
    lines = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            lines.append(f"{kind} {name}: only in the ECO")
        elif new is None:
            lines.append(f"{kind} {name}: only at the start")
        elif isinstance(old, list):
            lines.append(f"{kind} {name}: {first_difference(old, new)}")
        else:
            lines.append(f"{kind} {name}: {old} against {new}")
    if len(lines) > limit:
        lines = lines[:limit] + [f"{kind}: {len(lines) - limit} more"]
    return lines


def main():
    args = arguments()
    start_db, start = read_db(args.start)
    eco_db, eco = read_db(args.eco)
    listed = {net.getName() for net in eco_nets(eco, args.nets)}
    lines = []
    failed = False

    # signal wiring, net by net
    start_signal = {net.getName(): net for net in start.getNets() if not net.isSpecial()}
    eco_signal = {net.getName(): net for net in eco.getNets() if not net.isSpecial()}
    rerouted = []
    for name in sorted(set(start_signal) | set(eco_signal)):
        before = wire_steps(start_signal[name].getWire()) if name in start_signal else []
        after = wire_steps(eco_signal[name].getWire()) if name in eco_signal else []
        if before == after:
            continue
        rerouted.append(name)
        held = name not in listed
        failed |= held
        lines.append(f"{'held net' if held else 'rerouted'} {name}: {first_difference(before, after)}")
    for name in sorted(listed - set(rerouted)):
        lines.append(f"listed {name}: wiring unchanged")

    # supply and other special nets, instances with fill and decap, pins, metal fill
    held_lines = differences("special net",
                             {net.getName(): special_steps(net) for net in start.getNets() if net.isSpecial()},
                             {net.getName(): special_steps(net) for net in eco.getNets() if net.isSpecial()})
    held_lines += differences("instance", {inst.getName(): instance_key(inst) for inst in start.getInsts()},
                              {inst.getName(): instance_key(inst) for inst in eco.getInsts()})
    held_lines += differences("pin", {bterm.getName(): bterm_key(bterm) for bterm in start.getBTerms()},
                              {bterm.getName(): bterm_key(bterm) for bterm in eco.getBTerms()})
    if fill_keys(start) != fill_keys(eco):
        held_lines.append(f"metal fill: {len(fill_keys(start))} shapes against {len(fill_keys(eco))}")
    lines += held_lines
    failed |= bool(held_lines)

    special_count = sum(1 for net in eco.getNets() if net.isSpecial())
    lines.append(f"nets compared {len(set(start_signal) | set(eco_signal))}, special nets {special_count}, "
                 f"instances {len(list(eco.getInsts()))}")
    lines.append(f"nets_rerouted {len(rerouted)}, listed {len(listed)}, "
                 f"held nets rerouted {sum(1 for name in rerouted if name not in listed)}")
    lines.append(f"compare_wires: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
