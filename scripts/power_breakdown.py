#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kit import Cell, CheckError, evaluate, existing, parse_function, parse_liberty, variables

NAME = "power_breakdown"
RESIDUE_MAX = 0.001
SRAM_PREFIX = "RM_IHPSG13_2P_"
SPARE_PREFIX = "spare_"
HOLD = re.compile(r"(macro_)?hold\d+")
REPAIR = re.compile(r"(place|fanout|wire|rebuffer|input|output|split|load_slew|max_length)\d+|.*port_buffer\d*"
                    r"|eco_\d+_\d+_setup\w*")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
SRAM_COLUMNS = ("A read", "A write", "A read+write", "B read", "B write", "B read+write", "idle/clock", "inputs")
GROUPS = ("SRAM macros", "hardened blocks", "clock network", "registers", "combinational logic", "hold buffers",
          "repair buffers", "spare cells", "tie cells", "physical cells")
CLOCK_PARTS = ("clock buffers", "clock gates", "other clock logic")
ACCESS_COLUMNS = ("A read", "A write", "A read+write", "B read", "B write", "B read+write")


def arguments():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, from the run's own instance "
                                                 "power, activity and final database.")
    parser.add_argument("run", nargs="?", help="sign-off run folder (holding report.json, power/, activity/)")
    parser.add_argument("--tile", help="the tile's sign-off run folder, whose power counts for each tile instance")
    parser.add_argument("--tsv", action="store_true", help="print tab-separated tables")
    parser.add_argument("--detail", action="store_true", help="also list each group by cell")
    parser.add_argument("--work", default="build/own_checks/power_breakdown")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--connectivity", nargs=2, metavar=("ODB", "OUT"), help=argparse.SUPPRESS)
    return parser.parse_args()


# run under openroad -python: every instance's pins and nets, and the ports

def dump_connectivity(database, out):
    import odb
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"cannot read {database}")
    block = db.getChip().getBlock()
    with open(out, "w") as handle:
        for term in block.getBTerms():
            net = term.getNet()
            if net is not None:
                handle.write(f"PORT\t{term.getName()}\t{term.getIoType()}\t{net.getName()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            handle.write(f"INST\t{inst.getName()}\t{master.getName()}\t{master.getType()}\t{int(master.isBlock())}\n")
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                handle.write(f"PIN\t{term.getMTerm().getName()}\t{term.getIoType()}\t{net.getName()}\n")
        handle.write("END\n")


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.types = {}
        self.blocks = set()
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        ended = False
        current = None
        with open(existing(path, "connectivity dump")) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] == "INST" and len(words) == 5:
                    current = plain(words[1])
                    self.masters[current] = words[2]
                    self.types[current] = words[3]
                    if words[4] == "1":
                        self.blocks.add(current)
                    self.pins[current] = []
                elif words[0] == "PIN" and len(words) == 4 and current is not None:
                    net = plain(words[3])
                    self.pins[current].append((words[1], words[2], net))
                    if words[2] == "OUTPUT":
                        self.drivers.setdefault(net, []).append((current, words[1]))
                    else:
                        self.loads.setdefault(net, []).append((current, words[1]))
                elif words[0] == "PORT" and len(words) == 4:
                    self.ports[plain(words[1])] = (words[2], plain(words[3]))
                elif words == ["END"]:
                    ended = True
                else:
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
        if not ended:
            raise CheckError(f"{path} ends early")

    def outputs(self, inst):
        return [net for _, direction, net in self.pins[inst] if direction == "OUTPUT"]


# the run's own files

class Run:
    def __init__(self, folder):
        self.folder = folder
        with open(existing(os.path.join(folder, "report.json"), "sign-off report")) as handle:
            self.report = json.load(handle)
        self.top = self.report.get("top")
        check = self.report.get("checks", {}).get("power")
        if not check or "power_mw" not in check.get("figures", {}):
            raise CheckError(f"{folder}/report.json has no power check with a power_mw figure")
        self.check = check
        self.figures = {name: entry["value"] for name, entry in check["figures"].items()}
        self.notes = check.get("notes", [])
        self.power_tcl = existing(os.path.join(folder, "power", "power.tcl"), "power script")
        with open(self.power_tcl) as handle:
            script = handle.read()
        match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
        if not match:
            raise CheckError(f"{self.power_tcl} names no Liberty files")
        self.libs = [self.local(path, "power") for path in re.findall(r'"([^"]+)"', match.group(1))]
        match = re.search(r'set ::so::odb "([^"]+)"', script)
        if not match:
            raise CheckError(f"{self.power_tcl} names no database")
        self.odb = self.local(match.group(1), "layout")
        self.activity = existing(os.path.join(folder, "activity", "activity.tcl"), "activity")
        self.instances = existing(os.path.join(folder, "power", "instances.tsv"), "instance power")
        self.mode_sdc = existing(os.path.join(folder, "power", "mode.sdc"), "mode SDC")

    def local(self, path, folder):
        # the script names the folder that the sign-off ran in, which may since have moved, so the run's own
        # copy is taken where it has one
        own = os.path.join(self.folder, folder, os.path.basename(path))
        return own if os.path.isfile(own) else existing(path, "file named by the power script")

    def read_instances(self):
        rows = {}
        with open(self.instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise CheckError(f"{self.instances}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                words = line.rstrip("\n").split("\t")
                try:
                    values = [float(word) for word in words[2:]]
                except ValueError:
                    values = []
                if len(words) != 6 or len(values) != 4:
                    raise CheckError(f"{self.instances}:{number}: cannot read {line.strip()!r}")
                if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                    raise CheckError(f"{self.instances}:{number}: parts do not add up to the total")
                rows[words[0]] = (words[1], values[:3])
        if not rows:
            raise CheckError(f"{self.instances} lists no instance")
        return rows

    def read_activity(self):
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        activity = {}
        with open(self.activity) as handle:
            for line in handle:
                match = pattern.match(line.rstrip("\n"))
                if match:
                    activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        if not activity:
            raise CheckError(f"{self.activity} sets no activity")
        return activity

    def clock_roots(self):
        roots = []
        with open(self.mode_sdc) as handle:
            for line in handle:
                if re.match(r"\s*create_(generated_)?clock\b", line):
                    for kind, names in re.findall(r"\[get_(ports|pins)\s+\{?([^\]}]*)\}?\]", line):
                        roots += [(kind, plain(name)) for name in names.split()]
        if not roots:
            raise CheckError(f"{self.mode_sdc} creates no clock on a port or pin")
        return roots

    def signoff_clock_cells(self):
        path = os.path.join(self.folder, "power", "clocks.log")
        if not os.path.isfile(path):
            return None
        with open(path) as handle:
            return {plain(line.split()[2]) for line in handle if line.startswith("GROUP clock ")}


# liberty

def pin_groups(cell_group):
    for pin in cell_group.find("pin"):
        yield pin
    for bus in cell_group.find("bus"):
        for pin in bus.find("pin"):
            yield pin


def bit_names(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    return [name]


def closed_copy(path, work):
    """A copy in which every simple attribute ends in a semicolon. The SRAM Liberty leaves it out after some when
    conditions, and the parser would read on into the next group."""
    with open(existing(path, "Liberty")) as handle:
        text = handle.read()
    fixed, count = re.subn(r"(?m)^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s])\s*$", r"\1 ;", text)
    if not count:
        return path
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(fixed)
    return copy


class Library:
    def __init__(self, paths, work):
        self.cells = {}
        self.groups = {}
        for path in paths:
            for group in parse_liberty(closed_copy(path, work)).find("cell"):
                self.cells[group.args[0]] = Cell(group)
                self.groups[group.args[0]] = group

    def cell(self, name):
        if name not in self.cells:
            raise CheckError(f"no Liberty cell {name} in the power script's files")
        return self.cells[name]


def scalar(group, kind):
    tables = group.find(kind)
    if not tables:
        return None
    values = tables[0].attr("values")
    numbers = re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", " ".join(values) if isinstance(values, list) else values or "")
    if len(numbers) != 1:
        raise CheckError(f"a {kind} table that is not scalar")
    return float(numbers[0])


def duty_of(node, duties):
    kind = node[0]
    if kind == "var":
        return duties[node[1]]
    if kind == "const":
        return float(node[1])
    if kind == "not":
        return 1.0 - duty_of(node[1], duties)
    left, right = duty_of(node[1], duties), duty_of(node[2], duties)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + right * (1.0 - left)


def access_of(node, prefix):
    """The one enable state (men, wen, ren) in which a minterm of a port's enables holds."""
    names = sorted(variables(node))
    found = []
    for state in range(1 << len(names)):
        values = {name: (state >> index) & 1 for index, name in enumerate(names)}
        if evaluate(node, values):
            found.append(tuple(values.get(f"{prefix}{pin}", None) for pin in ("MEN", "WEN", "REN")))
    if len(set(found)) != 1 or None in found[0]:
        return None
    return found[0]


def sram_split(inst, cell_group, activity):
    """The macro's internal power (W) by access, as sta computes it: each pin's Liberty energy, averaged over its
    rise and fall, times the pin's toggle rate and the duty of its when condition, the enables taken as
    independent."""
    columns = dict.fromkeys(SRAM_COLUMNS, 0.0)
    rates = {}
    for pin in pin_groups(cell_group):
        powers = pin.find("internal_power")
        if not powers:
            continue
        clock = pin.attr("clock") == "true"
        for bit in bit_names("".join(pin.args)):
            for power in powers:
                rise, fall = scalar(power, "rise_power"), scalar(power, "fall_power")
                energy = sum(value for value in (rise, fall) if value is not None)
                count = sum(value is not None for value in (rise, fall))
                if not count or energy == 0.0:
                    continue
                energy = energy / count * 1e-12
                key = f"{inst}.{bit}"
                if key not in activity:
                    raise CheckError(f"no activity for {inst}/{bit}, whose Liberty energy is not zero")
                density = activity[key][0]
                duty = 1.0
                when = power.attr("when")
                if when:
                    node = parse_function(when)
                    duties = {}
                    for name in variables(node):
                        if f"{inst}.{name}" not in activity:
                            raise CheckError(f"no activity for {inst}/{name} in a when condition of {bit}")
                        duties[name] = activity[f"{inst}.{name}"][1]
                    duty = duty_of(node, duties)
                watts = energy * density * duty
                if not clock:
                    columns["inputs"] += watts
                    continue
                port = bit[0]
                if not when or port not in "AB" or not bit.endswith("CLK"):
                    raise CheckError(f"clock pin {bit} of {inst} has an energy without an access condition")
                state = access_of(parse_function(when), bit[:-3])
                if state is None:
                    raise CheckError(f"cannot read the access of {bit}'s condition {when!r}")
                men, wen, ren = state
                if men and wen and ren:
                    column = f"{port} read+write"
                elif men and wen:
                    column = f"{port} write"
                elif men and ren:
                    column = f"{port} read"
                else:
                    column = "idle/clock"
                columns[column] += watts
                if men and (wen or ren):
                    rates[column] = rates.get(column, 0.0) + density / 2 * duty
    return columns, rates


# groups

def clock_cone(netlist, library, roots):
    """Cells on the way from the clocks' sources to the register and macro clock pins, and those sinks."""
    nets = []
    for kind, name in roots:
        if kind == "ports":
            if name not in netlist.ports:
                raise CheckError(f"clock port {name} is not in the database")
            nets.append(netlist.ports[name][1])
        else:
            inst, _, pin = name.rpartition("/")
            found = [net for term, _, net in netlist.pins.get(inst, []) if term == pin]
            if not found:
                raise CheckError(f"clock pin {name} is not in the database")
            nets.append(found[0])
    cone = set()
    sinks = {}
    seen = set(nets)
    while nets:
        net = nets.pop()
        for inst, pin in netlist.loads.get(net, []):
            if inst in netlist.blocks or netlist.types[inst] in PHYSICAL_TYPES:
                if inst in netlist.blocks:
                    sinks.setdefault(net, []).append(inst)
                continue
            cell = library.cell(netlist.masters[inst])
            if cell.sequential and not cell.gating:
                sinks.setdefault(net, []).append(inst)
                continue
            cone.add(inst)
            for out in netlist.outputs(inst):
                if out not in seen:
                    seen.add(out)
                    nets.append(out)
    return cone, sinks


def spares_in_use(netlist, library, clock_nets):
    """A spare cell is in use when an input leaves the spare tie nets or an output drives a load, and a tie cell
    when its net reaches a cell that is no spare. A flop's clock pin on a clock net does not count, because the
    tile's spare flops are clocked from its tree while unused."""
    tie_net = re.compile(rf"{re.escape(SPARE_PREFIX)}\d+_low(_\d+)?")
    used = set()
    for inst in netlist.masters:
        if not inst.startswith(SPARE_PREFIX):
            continue
        for term, direction, net in netlist.pins[inst]:
            others = [other for other, _ in netlist.loads.get(net, []) + netlist.drivers.get(net, []) if other != inst]
            if direction == "OUTPUT":
                if tie_net.fullmatch(net):
                    others = [other for other in others if not other.startswith(SPARE_PREFIX)]
                ported = any(port_net == net for _, port_net in netlist.ports.values())
                if others or ported:
                    used.add(inst)
            elif not tie_net.fullmatch(net) and \
                    not (term in library.cell(netlist.masters[inst]).clocks and net in clock_nets):
                used.add(inst)
    return used


def classify(inst, master, netlist, library, cone, spares_used):
    if inst in netlist.blocks:
        return "SRAM macros" if master.startswith(SRAM_PREFIX) else "hardened blocks", None
    kind = netlist.types[inst]
    if kind in PHYSICAL_TYPES or "decap" in master or "fill" in master:
        return "physical cells", None
    cell = library.cell(master)
    if inst in cone:
        if cell.gating:
            return "clock network", "clock gates"
        source = [cell.output_source(out) for out in cell.outputs]
        if len(source) == 1 and source[0] and source[0][0] == "logic":
            return "clock network", "clock buffers"
        return "clock network", "other clock logic"
    if inst.startswith(SPARE_PREFIX) and inst not in spares_used:
        return "spare cells", None
    if not cell.inputs and cell.outputs and all(cell.functions.get(out, ("var",))[0] == "const"
                                                for out in cell.outputs):
        return "tie cells", None
    if cell.sequential or cell.gating:
        return "registers", None
    if not cell.outputs or not all(out in cell.functions for out in cell.outputs):
        return None, None
    single = len(cell.outputs) == 1 and cell.output_source(cell.outputs[0])
    repeater = bool(single) and single[0] == "logic"
    if repeater and HOLD.fullmatch(inst):
        return "hold buffers", None
    if repeater and REPAIR.fullmatch(inst):
        return "repair buffers", None
    return "combinational logic", None


class Total:
    def __init__(self):
        self.cells = 0
        self.values = [0.0, 0.0, 0.0]

    def add(self, values, cells=1):
        self.cells += cells
        self.values = [mine + theirs for mine, theirs in zip(self.values, values)]

    @property
    def total(self):
        return sum(self.values)


def family(inst):
    name = re.sub(r"\[\d+\]", "[N]", inst.rsplit(".", 1)[-1])
    return re.sub(r"\d+", "N", name)


# tables

def table(rows, header, tsv):
    if tsv:
        return "\n".join("\t".join(str(cell) for cell in row) for row in [header] + rows)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                 for index, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def milli(value, digits=3):
    return f"{value * 1e3:.{digits}f}"


def main():
    args = arguments()
    if args.connectivity:
        dump_connectivity(*args.connectivity)
        return
    if not args.run:
        raise CheckError("give a sign-off run folder")
    run = Run(args.run)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    dump = os.path.join(work, f"{run.top}.connectivity.tsv")
    log = os.path.join(work, f"{run.top}.connectivity.log")
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--connectivity", run.odb, dump]
    if os.path.exists(dump):
        os.remove(dump)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad took over {args.timeout} s to read {run.odb}, see {log}")
    except FileNotFoundError:
        raise CheckError("openroad is not on the PATH")
    if status != 0:
        raise CheckError(f"openroad failed on {run.odb}, see {log}")
    netlist = Netlist(dump)
    library = Library(run.libs, work)
    instances = run.read_instances()
    activity = run.read_activity()

    failures = []
    missing = sorted(set(netlist.masters) - set(instances))
    extra = sorted(set(instances) - set(netlist.masters))
    if missing or extra:
        failures.append(f"{len(missing)} database instances are not in instances.tsv and {len(extra)} rows of it "
                        f"are not in the database, first {(missing + extra)[0]}")

    cone, sinks = clock_cone(netlist, library, run.clock_roots())
    clock_nets = set(sinks) | {net for inst in cone for net in netlist.outputs(inst)}
    spares_used = spares_in_use(netlist, library, clock_nets)

    # the tile's own run counts for each tile instance, as in the sign-off
    tile = Run(args.tile) if args.tile else None
    groups = {name: Total() for name in GROUPS}
    parts = {"clock network": {name: Total() for name in CLOCK_PARTS}, "hardened blocks": {}}
    by_cell = {}
    unknown = []
    alone = []
    for inst, (master, values) in instances.items():
        if inst not in netlist.masters:
            continue
        group, part = classify(inst, master, netlist, library, cone, spares_used)
        if group is None:
            unknown.append(f"{inst} ({master})")
            continue
        if group == "hardened blocks":
            if tile is None or master != tile.top:
                alone.append(f"{inst} ({master})")
                continue
            values = [mine + tile.figures[f"{name}_power_mw"] * 1e-3
                      for mine, name in zip(values, ("internal", "switching", "leakage"))]
            part = f"{inst} ({master}, own run)"
        groups[group].add(values)
        if part:
            parts[group].setdefault(part, Total()).add(values)
        by_cell.setdefault((group, part or "", master), Total()).add(values)
    if unknown:
        failures.append(f"{len(unknown)} instances fall in no group, first {unknown[0]}")
    if alone:
        failures.append(f"{len(alone)} blocks have no sign-off run to count (give --tile), first {alone[0]}")

    total = Total()
    for name in GROUPS:
        total.add(groups[name].values, groups[name].cells)
    figure = run.figures["power_mw"] * 1e-3
    residue = total.total - figure

    # the macros by access
    sram_rows = []
    sram_failures = []
    access_rates = {}
    for inst, (master, values) in sorted(instances.items()):
        if not master.startswith(SRAM_PREFIX):
            continue
        columns, rates = sram_split(inst, library.groups[master], activity)
        split = sum(columns.values())
        left = values[0] - split
        access_rates[inst] = rates
        sram_rows.append([inst] + [milli(columns[name]) for name in SRAM_COLUMNS] +
                         [milli(split), milli(values[0]), milli(left, 4)])
        if abs(left) > RESIDUE_MAX * abs(values[0]):
            sram_failures.append(f"{inst} split {split * 1e3:.4f} mW against its internal {values[0] * 1e3:.4f} mW")

    # printing
    window = run.figures.get("workload_ns")
    print(f"{run.top}: {run.folder}, power_mw {run.figures['power_mw']:.3f}, window {window:.0f} ns, "
          f"{len(instances)} instances")
    header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    rows = []
    for name in GROUPS:
        entry = groups[name]
        if name == "hardened blocks" and not entry.cells:
            continue
        rows.append([name, entry.cells] + [milli(value) for value in entry.values] +
                    [milli(entry.total), f"{100 * entry.total / figure:.1f}%"])
        for part, entry in parts.get(name, {}).items():
            rows.append([f"  {part}", entry.cells] + [milli(value) for value in entry.values] +
                        [milli(entry.total), f"{100 * entry.total / figure:.1f}%"])
    rows.append(["total", total.cells] + [milli(value) for value in total.values] + [milli(total.total), "100.0%"])
    print(table(rows, header, args.tsv))
    print(f"sign-off power_mw {figure * 1e3:.4f} mW, residue {residue * 1e3:+.4f} mW "
          f"({100 * residue / figure:+.4f}%)")
    if abs(residue) > RESIDUE_MAX * figure:
        failures.append(f"the groups add up to {total.total * 1e3:.4f} mW against the sign-off's "
                        f"{figure * 1e3:.4f} mW")
    if tile is not None and groups["hardened blocks"].cells:
        stated = [float(value) for note in run.notes for value in
                  re.findall(rf"each {re.escape(tile.top)} counts with the ([\d.]+) mW", note)]
        print(f"each {tile.top} counts with {tile.figures['power_mw']:.4f} mW of {tile.folder}; "
              f"the sign-off's note says {stated[0] if stated else 'nothing'}")
        if not stated or abs(stated[0] - tile.figures["power_mw"]) > 0.006:
            failures.append(f"the sign-off did not count {tile.top} with the power of {tile.folder}")

    if sram_rows:
        print()
        print(table(sram_rows, ["SRAM internal mW"] + list(SRAM_COLUMNS) + ["split", "instance", "residue"],
                    args.tsv))
        for inst, rates in sorted(access_rates.items()):
            text = ", ".join(f"{name} {rates[name] / 1e6:.2f}" for name in ACCESS_COLUMNS if rates.get(name))
            print(f"{inst} accesses a microsecond: {text or 'none'}")
        failures += sram_failures

    # the clock tree beside the sign-off's own clock group
    theirs = run.signoff_clock_cells()
    leaves = [net for net in sinks if any(inst in cone for inst, _ in netlist.drivers.get(net, []))]
    leaf_sinks = sum(len(sinks[net]) for net in leaves)
    print()
    print(f"clock network: {len(cone)} cells from {', '.join(name for _, name in run.clock_roots())}, "
          f"{len(leaves)} drive {leaf_sinks} register and macro clock pins "
          f"({leaf_sinks / max(1, len(leaves)):.1f} each)")
    if theirs is not None:
        print(f"the sign-off's clock group (clocks.log) has {len(theirs)} cells: {len(theirs - cone)} of them are "
              f"not in this cone, and {len(cone - theirs)} of the cone are not in it")

    if args.detail:
        print()
        rows = []
        for (group, part, master), entry in sorted(by_cell.items(), key=lambda item: (GROUPS.index(item[0][0]),
                                                                                    item[0][1], -item[1].total)):
            rows.append([group, part, master, entry.cells] + [milli(value) for value in entry.values] +
                        [milli(entry.total)])
        print(table(rows, ["group", "part", "cell", "cells", "internal mW", "switching mW", "leakage mW",
                           "total mW"], args.tsv))
        print()
        families = {}
        for inst in instances:
            if inst in cone or HOLD.fullmatch(inst) or REPAIR.fullmatch(inst):
                key = ("clock network" if inst in cone else "buffers", family(inst), instances[inst][0])
                families.setdefault(key, Total()).add(instances[inst][1])
        rows = [[group, name, master, entry.cells, milli(entry.total)]
                for (group, name, master), entry in sorted(families.items(), key=lambda item: -item[1].total)]
        print(table(rows, ["kind", "name", "cell", "cells", "total mW"], args.tsv))

    if failures:
        more = f"; and {len(failures) - 4} more" if len(failures) > 4 else ""
        raise CheckError("; ".join(failures[:4]) + more)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
