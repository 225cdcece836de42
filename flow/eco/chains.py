import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import level

database, base_report, target = sys.argv[1:4]
tech, design = level.open_design()
design.readDb(database)
block = design.getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# each top chain traced from its scan output back to its scan input, through buffers and hold cells
def trace(index):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    flops = []
    while True:
        if any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms()):
            return list(reversed(flops))
        source = driver(net)
        if source is None:
            sys.exit(f"chains: chain {index} stops at net {net.getName()}")
        inst = source.getInst()
        scan_input = inst.findITerm("SCD")
        if scan_input is not None:
            flops.append(inst)
            net = scan_input.getNet()
        elif inst.findITerm("A") is not None and source.getMTerm().getName() == "X":
            net = inst.findITerm("A").getNet()
        else:
            sys.exit(f"chains: chain {index} reaches {inst.getName()} ({inst.getMaster().getName()})")
        if net is None or len(flops) > 100000:
            sys.exit(f"chains: chain {index} is open")


lines = []
for line in open(base_report):
    match = re.match(r"chain (\d+) on (\S+): (\d+) flops, \S+ to [^,\s]+(,.*)?$", line.rstrip())
    if not match:
        sys.exit(f"chains: cannot read {line.strip()!r}")
    index, port, count, rest = int(match.group(1)), match.group(2), int(match.group(3)), match.group(4) or ""
    flops = trace(index)
    lines.append(f"chain {index} on {port}: {len(flops)} flops, {flops[0].getName()} to {flops[-1].getName()}{rest}")
    print(f"{lines[-1]} (release 1.0.1: {count})")

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
