import argparse
import collections
import itertools
import os
import re
import sys

TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO]\w+|\d+|[()\[\]{}:;,.=])")
BIT = re.compile(r"(.+)<(\d+)>")
LINE_WIDTH = 100


def fail(message):
    sys.exit(f"spice: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def span(name, first, last):
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def statements(path):
    text = re.sub(r"//.*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    words = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if match is None:
            fail(f"{path}: can't read {text[at:at + 40]!r}")
        at = match.end()
        word = match[1]
        if word is None:
            continue
        if word == ";":
            yield words
            words = []
        elif word != "endmodule":
            words.append(word)


class Module:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        for words in statements(path):
            self.read(words)
        if self.name is None:
            fail(f"{path} holds no module")
        for name, bounds in self.ranges.items():
            if bounds and any(bit in self.ranges for bit in span(name, *bounds)):
                fail(f"{path} has a net named like a bit of the bus {name}")

    def read(self, words):
        head = words[0]
        if head == "module":
            if self.name is not None:
                fail(f"{self.path} holds more than one module")
            self.name = plain(words[1])
            self.ports = [plain(word) for word in words[3:-1] if word != ","]
        elif head in ("input", "output", "inout", "wire"):
            bounds = None
            rest = words[1:]
            if rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word != ",":
                    self.ranges[plain(word)] = bounds
                    if head != "wire":
                        self.directions[plain(word)] = head
        elif head == "assign":
            fail(f"{self.path} joins nets with assign, which this netlist can't show")
        else:
            self.instance(words)

    def instance(self, words):
        master, name = plain(words[0]), plain(words[1])
        if words[2] != "(" or words[-1] != ")":
            fail(f"{self.path}: can't read the statement that starts {' '.join(words[:4])}")
        connections = {}
        at = 3
        while at < len(words) - 1:
            if words[at] == ",":
                at += 1
                continue
            if words[at] != "." or words[at + 2] != "(":
                fail(f"{self.path}: can't read the pins of {name}")
            pin = plain(words[at + 1])
            depth, end = 1, at + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            bits = self.bits(words[at + 3:end - 1], name)
            if bits:
                connections[pin] = bits
            at = end
        if name in self.instances:
            fail(f"{self.path} places {name} twice")
        self.instances[name] = (master, connections)

    def bits(self, words, where):
        """The nets of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            found, part = [], []
            for word in words[1:-1] + [","]:
                if word == "," and part.count("{") == part.count("}"):
                    found += self.bits(part, where)
                    part = []
                else:
                    part.append(word)
            return found
        if "'" in words[0]:
            fail(f"{where} is tied to the constant {words[0]}, which has no net in the layout")
        name = plain(words[0])
        if len(words) == 1:
            bounds = self.ranges.get(name)
            return span(name, *bounds) if bounds else [name]
        if words[1] == "[" and words[-1] == "]":
            return span(name, int(words[2]), int(words[-2]))
        fail(f"can't read the connection {' '.join(words)} of {where}")

    def port_bits(self):
        return [bit for port in self.ports for bit in self.bits([port], "the ports")]


def subcircuits(paths):
    """{name: pins in order} of CDL or SPICE files. A cell in two files must have the same pins in both."""
    pins = {}
    for path in paths:
        text = re.sub(r"\n\s*\+", " ", open(path).read())
        for line in text.split("\n"):
            words = line.split()
            if not words or words[0].lower() != ".subckt":
                continue
            found = []
            for word in words[2:]:
                if "=" in word or word.lower() in ("/", "params:"):
                    break
                found.append(word)
            if pins.setdefault(words[1], found) != found:
                fail(f"{words[1]} has its pins in another order in {path}")
    return pins


def pin_bits(order):
    """{pin as the netlist names it: its bits, most significant first}."""
    buses = collections.defaultdict(list)
    for pin in order:
        bit = BIT.fullmatch(pin)
        buses[bit[1] if bit else pin].append((int(bit[2]) if bit else 0, pin))
    return {name: [pin for _, pin in sorted(bits, reverse=True)] for name, bits in buses.items()}


def wrapped(words):
    lines, line = [], words[0]
    for word in words[1:]:
        if len(line) + len(word) >= LINE_WIDTH:
            lines.append(line)
            line = "+"
        line += " " + word
    return "\n".join(lines + [line])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--powered", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # pin orders
    kit = subcircuits(options.cells)
    macros = subcircuits(options.macros)
    for name in kit.keys() & macros.keys():
        if kit[name] != macros[name]:
            fail(f"{name} has its pins in another order in the macro netlists")
    orders = kit | macros

    # netlists
    powered = Module(options.powered)
    placed = Module(options.placed)
    if powered.name != placed.name:
        fail(f"{options.powered} is of {powered.name}, and {options.placed} of {placed.name}")
    supplies = [port for port in powered.ports if powered.directions[port] == "inout"]
    if not supplies:
        fail(f"{options.powered} has no supply ports")
    if [port for port in powered.ports if port not in supplies] != placed.ports:
        fail(f"the ports of {options.powered} differ from those of {options.placed}")
    if extra := [name for name in powered.instances if name not in placed.instances]:
        fail(f"{len(extra)} cells of {options.powered} are not in {options.placed}, such as {extra[0]}: "
             "sign off the tile again")

    # The sign-off leaves cells without signal pins out of its powered netlist, so they come from the
    # placed one. Their supply pins go where every other cell of the tile has the same pin.
    rails = collections.defaultdict(set)
    for name, (master, connections) in powered.instances.items():
        signals = placed.instances[name][1]
        if placed.instances[name][0] != master:
            fail(f"{name} is a {master} in {options.powered} and a {placed.instances[name][0]} in {options.placed}")
        for pin, nets in connections.items():
            if pin in signals:
                if signals[pin] != nets:
                    fail(f"{name}/{pin} is on {nets[0]} in {options.powered} and on {signals[pin][0]} in "
                         f"{options.placed}: sign off the tile again")
            elif len(nets) == 1 and nets[0] in supplies:
                rails[pin].add(nets[0])
            else:
                fail(f"{name}/{pin} is missing from {options.placed}")
        if missing := signals.keys() - connections.keys():
            fail(f"{name}/{sorted(missing)[0]} is missing from {options.powered}")
    rail = {pin: nets.pop() for pin, nets in rails.items() if len(nets) == 1}

    # instances
    used = set(powered.port_bits())
    for _, connections in powered.instances.values():
        used.update(net for nets in connections.values() for net in nets)
    if bad := [net for net in used if "=" in net or net.startswith("*")]:
        fail(f"the net {bad[0]} can't be written in SPICE")
    free = (name for name in (f"unconnected_{number}" for number in itertools.count()) if name not in used)
    opens = 0
    lines = []
    kinds = collections.Counter()
    physical = collections.Counter()
    for name, (master, connections) in placed.instances.items():
        if master not in orders:
            fail(f"{name} is a {master}, which no cell or macro netlist defines")
        if name in powered.instances:
            connections = dict(powered.instances[name][1])
            kinds["macros" if master in macros else "cells"] += 1
        else:
            if connections:
                fail(f"{name} ({master}) has signal pins but is not in {options.powered}")
            if odd := [pin for pin in orders[master] if pin not in rail]:
                fail(f"the pin {odd[0]} of {master} ({name}) is on no single supply")
            connections = {pin: [rail[pin]] for pin in orders[master]}
            physical[master] += 1
        nets = []
        for pin, bits in pin_bits(orders[master]).items():
            given = connections.pop(pin, None)
            if given is None:
                given = [next(free) for _ in bits]
                opens += len(bits)
            if len(given) != len(bits):
                fail(f"{name}/{pin} has {len(given)} bits, and {master} {len(bits)}")
            nets += given
        if connections:
            fail(f"{master} has no pin {sorted(connections)[0]} for {name}")
        lines.append(wrapped([f"X{name}", *nets, master]))

    # only the macros' netlists are included, since the sign-off reads the kit's cell netlists itself
    ports = powered.port_bits()
    text = [f"* {powered.name}"]
    text += [f'.INCLUDE "{os.path.abspath(path)}"' for path in options.macros]
    text += [wrapped([".SUBCKT", powered.name, *ports]), *lines, ".ENDS", ""]
    temporary = f"{options.out}.partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(text))
    os.replace(temporary, options.out)

    added = ", ".join(f"{count} {master}" for master, count in sorted(physical.items()))
    print(f"spice: {options.out}: {len(ports)} ports, {len(lines)} instances ({kinds['cells']} cells and "
          f"{kinds['macros']} macros with their supplies, {added} on the rails), {opens} pins unconnected")


if __name__ == "__main__":
    main()
