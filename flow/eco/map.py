import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import level
import odb

source, map_file, target, reports = sys.argv[1:5]
tech, design = level.open_design()
design.readDb(source)
block = design.getBlock()
tie_net = re.compile(r"spare_\d+_low_\d+$")
fanout_limit = 8


def read_map(path):
    cells = []
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0].isspace():
            pin, net = line.split()
            cells[-1]["pins"].append((pin, net.replace("\\", "")))
        else:
            name, function = line.rstrip().split(" ", 1)
            cells.append({"name": name.replace("\\", ""), "function": function, "pins": []})
    return cells


def loads(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                  for iterm in net.getITerms() if iterm.isInputSignal())


def find_net(name):
    net = block.findNet(name)
    if net is None:
        for candidate in block.getNets():
            if candidate.getName().replace("\\", "") == name:
                return candidate
    return net


cells = read_map(map_file)
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
before = {}
touched = []
created = []

# reconnect every listed pin, with the spares and tie nets free meanwhile
for cell in cells:
    inst = block.findInst(cell["name"]) or instances.get(cell["name"])
    if inst is None:
        sys.exit(f"map: no instance {cell['name']}")
    cell["used"] = cell["name"].startswith("spare_") and not all(tie_net.match(net) for pin, net in cell["pins"])
    retied = inst.isDoNotTouch() and not cell["used"]
    inst.setDoNotTouch(False)
    for pin, name in cell["pins"]:
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"map: {cell['name']} has no pin {pin}")
        old = iterm.getNet()
        net = find_net(name)
        if net is None:
            net = odb.dbNet_create(block, name)
            created.append(name)
        for item in (old, net):
            if item is not None and item.getName() not in before:
                before[item.getName()] = loads(item)
                touched.append(item)
        if old is not None:
            if tie_net.match(old.getName()):
                old.setDoNotTouch(False)
            iterm.disconnect()
        iterm.connect(net)
    if retied:
        inst.setDoNotTouch(True)

# A tie net left without loads has no route and makes the router stop (DRT-0222), so the map ties an
# unused spare's inputs to it.
for net in touched:
    if tie_net.match(net.getName()):
        if not loads(net):
            sys.exit(f"map: tie net {net.getName()} is left without loads")
        net.setDoNotTouch(True)

# nets that the ECO loads: at most 7 loads before, and never over the fanout limit after
rows = []
failed = []
for net in touched:
    name = net.getName()
    old, new = before[name], loads(net)
    rows.append(f"{name} {len(old)} {len(new)}")
    if tie_net.match(name):
        continue
    gained = set(new) - set(old)
    if gained and len(old) > fanout_limit - 1:
        failed.append(f"{name} had {len(old)} loads before the ECO")
    if len(new) > fanout_limit:
        failed.append(f"{name} has {len(new)} loads")
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 and not net.getBTerms():
        failed.append(f"{name} has {len(drivers)} drivers")

os.makedirs(reports, exist_ok=True)
with open(os.path.join(reports, "eco_loads.txt"), "w") as out:
    out.write("net loads_before loads_after\n" + "\n".join(rows) + "\n")
with open(os.path.join(reports, "eco_nets.txt"), "w") as out:
    out.write("\n".join(net.getName() for net in touched) + "\n")
with open(os.path.join(reports, "spare_functions.txt"), "w") as out:
    for cell in cells:
        if cell["used"]:
            out.write(f"{cell['name']} {cell['function']}\n")
print("\n".join(rows))
if failed:
    sys.exit("map: " + "; ".join(failed))

design.writeDb(target)
print(f"map: {len(cells)} cells, {len(touched)} nets touched, {len(created)} nets created")
