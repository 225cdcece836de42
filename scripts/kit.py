import itertools
import os
import re


class CheckError(Exception):
    pass


SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}


def kit_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(path):
        raise CheckError(f"no IHP SG13G2 kit at {path}")
    return path


def cell_lib(corner):
    return existing(os.path.join(kit_dir(), "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER_NAMES[corner]}.lib"))


def sram_lib(corner):
    return existing(os.path.join(kit_dir(), "sg13g2_sram", "lib", f"{SRAM}_{SRAM_CORNER_NAMES[corner]}.lib"))


def sram_models():
    folder = os.path.join(kit_dir(), "sg13g2_sram", "verilog")
    return [existing(os.path.join(folder, name))
            for name in (f"{SRAM}.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def existing(path, what="file"):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"empty {what} {path}")
    return path


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def parse_liberty(path):
    with open(existing(path, "Liberty")) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def read_args():
        nonlocal position
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        return args

    def read_group(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                args = read_args()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(read_group(Group(name, args)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attrs.setdefault(name, args)
            else:
                raise CheckError(f"{path}: unexpected token {tokens[position]!r} after {name}")
        return group

    try:
        root = read_group(Group("file", []))
    except IndexError:
        raise CheckError(f"{path}: Liberty ends inside a group")
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


# boolean functions as liberty writes them

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expr_or():
        node = expr_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_and())
        return node

    def expr_and():
        node = expr_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, expr_xor())
        return node

    def expr_xor():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = expr_or()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise CheckError(f"cannot read function {text!r}")

    try:
        node = expr_or()
    except IndexError:
        raise CheckError(f"cannot read function {text!r}")
    if position != len(tokens):
        raise CheckError(f"cannot read function {text!r}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~({verilog(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def selects(node, known):
    """The one input that the function passes through once the known inputs are fixed, with its parity."""
    free = sorted(variables(node) - set(known))
    for candidate in free:
        others = [name for name in free if name != candidate]
        for parity in (0, 1):
            if all(evaluate(node, {**known, **dict(zip(others, combo)), candidate: value}) == value ^ parity
                   for combo in itertools.product((0, 1), repeat=len(others)) for value in (0, 1)):
                return candidate, parity
    return None


# cells

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.three_state = {}
        self.scan_enable = None
        self.clocks = set()
        self.sequential = None
        self.statetable = None
        self.gating = group.attr("clock_gating_integrated_cell")
        for pin in group.find("pin"):
            self.add_pin(pin, pin.args[0], 1)
        for bus in group.find("bus"):
            width = None
            match = re.search(r"(\d+)_(\d+)$", bus.attr("bus_type", ""))
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1
            self.add_pin(bus, bus.args[0], width or len(bus.find("pin")))
        for kind in ("ff", "latch"):
            for state in group.find(kind):
                self.sequential = (kind, state.args, state)
        for table in group.find("statetable"):
            self.statetable = table

    def add_pin(self, group, name, width):
        direction = group.attr("direction")
        if direction not in ("input", "output", "inout"):
            return
        self.widths[name] = width
        (self.outputs if direction != "input" else self.inputs).append(name)
        function = group.attr("function") or group.attr("state_function")
        if function:
            self.functions[name] = parse_function(function)
        if group.attr("three_state"):
            self.three_state[name] = parse_function(group.attr("three_state"))
        if group.attr("nextstate_type") == "scan_enable":
            self.scan_enable = name
        if group.attr("clock") == "true":
            self.clocks.add(name)

    @property
    def is_flop(self):
        return self.sequential is not None and self.sequential[0] == "ff"

    def state_names(self):
        return self.sequential[1] if self.sequential else []

    def next_state(self):
        return parse_function(self.sequential[2].attr("next_state"))

    def scan_data(self):
        """The data pin that the flop captures with its scan enable high."""
        if not self.is_flop or self.scan_enable is None:
            return None
        found = selects(self.next_state(), {self.scan_enable: 1})
        return found[0] if found and found[1] == 0 else None

    def clock_pin(self):
        """The pin and the level (1 for a rising edge or a latch open high) that clocks a flop, latch or gate."""
        if self.sequential:
            attribute = "clocked_on" if self.is_flop else "enable"
            node = parse_function(self.sequential[2].attr(attribute))
            found = selects(node, {})
            if found:
                return found[0], 1 - found[1]
        if self.gating and len(self.clocks) == 1:
            return next(iter(self.clocks)), 1
        return None

    def output_source(self, pin):
        """(kind, input pin, parity) for an output that repeats one input: a buffer, an inverter, a flop's state."""
        function = self.functions.get(pin)
        if function is None or pin in self.three_state:
            return None
        names = variables(function)
        states = set(self.state_names())
        if self.sequential and names <= states and len(names) == 1:
            return ("state", None, 0 if names == {self.state_names()[0]} else 1)
        if self.gating:
            clock = self.clock_pin()
            return ("gate", clock[0], 0) if clock else None
        if len(names) == 1:
            found = selects(function, {})
            if found:
                return ("logic", found[0], found[1])
        return None

    def supported(self):
        if not self.outputs:
            return True
        if self.statetable is not None and self.sequential is None:
            return all(pin in self.functions for pin in self.outputs)
        if self.sequential:
            return all(name in self.sequential[2].attrs for name in
                       (("clocked_on", "next_state") if self.is_flop else ("enable", "data_in")))
        return all(pin in self.functions for pin in self.outputs)

    def model(self):
        """A zero-delay SystemVerilog model that Verilator and Icarus both accept."""
        if not self.supported():
            raise CheckError(f"cell {self.name}: no function for its outputs in the Liberty")
        ports = self.outputs + self.inputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for name in self.outputs:
            lines.append(f"  output {range_of(self.widths[name])}{name};")
        for name in self.inputs:
            lines.append(f"  input {range_of(self.widths[name])}{name};")
        if self.sequential:
            lines += self.sequential_model()
        if self.statetable is not None and self.sequential is None:
            lines += self.statetable_model()
        for name in self.outputs:
            if name not in self.functions:
                continue
            value = verilog(self.functions[name])
            if name in self.three_state:
                value = f"({verilog(self.three_state[name])}) ? 1'bz : {value}"
            lines.append(f"  assign {name} = {value};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def sequential_model(self):
        kind, (state, state_n), group = self.sequential

        def signal(attribute):
            text = group.attr(attribute)
            return verilog(parse_function(text)) if text else "1'b0"

        both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx"}.get(group.attr("clear_preset_var1", "L"))
        both_n = {"L": "1'b0", "H": "1'b1", "N": f"~{state}", "X": "1'bx"}.get(group.attr("clear_preset_var2", "H"))
        if both is None or both_n is None:
            raise CheckError(f"cell {self.name}: clear_preset_var is not supported")
        lines = [f"  reg {state};", f"  wire clear_w = {signal('clear')};", f"  wire preset_w = {signal('preset')};"]
        if kind == "ff":
            lines.append(f"  wire clock_w = {signal('clocked_on')};")
            lines.append("  always @(posedge clock_w or posedge clear_w or posedge preset_w)")
            assign = "<="
        else:
            lines.append(f"  wire enable_w = {signal('enable')};")
            lines.append("  always_latch")
            assign = "="
        lines.append(f"    if (clear_w && preset_w) {state} {assign} {both};")
        lines.append(f"    else if (clear_w) {state} {assign} 1'b0;")
        lines.append(f"    else if (preset_w) {state} {assign} 1'b1;")
        if kind == "ff":
            lines.append(f"    else {state} {assign} {signal('next_state')};")
        else:
            lines.append(f"    else if (enable_w) {state} {assign} {signal('data_in')};")
        lines.append(f"  wire {state_n} = (clear_w && preset_w) ? {both_n} : ~{state};")
        return lines

    def statetable_model(self):
        inputs, states = (words.split() for words in self.statetable.args)
        rows = [row.strip() for row in self.statetable.attr("table").split(",") if row.strip()]
        lines = [f"  reg {name};" for name in states]
        lines.append("  always_latch begin")
        first = True
        for row in rows:
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3:
                raise CheckError(f"cell {self.name}: cannot read statetable row {row!r}")
            levels, current, following = fields
            terms = [f"{name} == 1'b{'1' if level == 'H' else '0'}" for name, level in zip(inputs, levels)
                     if level in ("H", "L")]
            terms += [f"{name} == 1'b{'1' if level == 'H' else '0'}" for name, level in zip(states, current)
                      if level in ("H", "L")]
            actions = [f"{name} = 1'b{'1' if level == 'H' else '0'};" for name, level in zip(states, following)
                       if level in ("H", "L")]
            if any(level not in ("H", "L", "N", "-") for level in following):
                raise CheckError(f"cell {self.name}: statetable row {row!r} is not supported")
            if not actions:
                actions = ["begin end"]
            keyword = "if" if first else "else if"
            lines.append(f"    {keyword} ({' && '.join(terms) or '1'}) {' '.join(actions)}")
            first = False
        lines.append("  end")
        return lines


def range_of(width):
    return f"[{width - 1}:0] " if width > 1 else ""


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for group in parse_liberty(path).find("cell"):
                self.cells[group.args[0]] = Cell(group)

    def models(self, names):
        unknown = sorted(name for name in names if name not in self.cells)
        if unknown:
            raise CheckError(f"no Liberty cell for {', '.join(unknown)}")
        return "".join(self.cells[name].model() for name in sorted(names))


# structural verilog

def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.declared = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["x"] * int(width)
    number = int(digits, base)
    return [str((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(existing(path, "netlist")) as handle:
            tokens = verilog_tokens(handle.read())
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise CheckError(f"{path}: netlist ends early")
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise CheckError(f"{path}: expected {expected!r}, found {token!r}")
            return token

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression(module):
            token = take()
            if token == "{":
                found = []
                while True:
                    found += expression(module)
                    if take() == "}":
                        return found
            if "'" in token:
                return constant_bits(token)
            name = name_of(token)
            if position < len(tokens) and tokens[position] == "[":
                take("[")
                high = int(take())
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)

        while position < len(tokens):
            if take() != "module":
                continue
            module = Module(name_of(take()))
            if tokens[position] == "(":
                take("(")
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        module.ports.append(name_of(token))
                take(")")
            take(";")
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    span = None
                    if tokens[position] == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        span = (high, low)
                    while True:
                        name = name_of(take())
                        module.declared.append(name)
                        if span:
                            module.ranges[name] = span
                        if token != "wire":
                            module.directions[name] = token
                        if take() == ";":
                            break
                elif token == "assign":
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    if len(left) != len(right):
                        raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns += list(zip(left, right))
                else:
                    cell = name_of(token)
                    if tokens[position] == "#":
                        depth = 0
                        while True:
                            token = take()
                            depth += token == "("
                            depth -= token == ")"
                            if token == ")" and depth == 0:
                                break
                    instance = name_of(take())
                    take("(")
                    pins = {}
                    while tokens[position] != ")":
                        if take() == ",":
                            continue
                        pin = name_of(take())
                        take("(")
                        pins[pin] = [] if tokens[position] == ")" else expression(module)
                        take(")")
                    take(")")
                    take(";")
                    module.instances.append(Instance(cell, instance, pins))
            modules[module.name] = module
    return modules


def net_clashes(modules):
    """Nets that bear the name of an instance of their module. OpenROAD names a net after the buffer that drives
    it where both came from one insert_buffer call. Verilator refuses such a pair, and sta reads an inner node
    NET:N of the net's parasitics as pin N of the instance."""
    clashes = {}
    for module in modules.values():
        names = (set(module.declared) - set(module.ports)) & {instance.name for instance in module.instances}
        taken = set(module.declared) & {f"{name}_net" for name in names}
        if taken:
            raise CheckError(f"{module.name}: cannot rename a net to {sorted(taken)[0]}, which is taken")
        if names:
            clashes[module.name] = names
    return clashes


def renamed_netlists(paths, modules, folder):
    """Copies of the netlists in which every clashing net takes the suffix _net. A netlist without such a net
    is used as it is."""
    clashes = net_clashes(modules)
    if not clashes:
        return paths
    os.makedirs(folder, exist_ok=True)
    copies = []
    # a net name stands after a wire or assign keyword, an opening parenthesis or brace, a comma or an equals sign
    usage = re.compile(r"(\bwire\s+(?:\[\d+:\d+\]\s*)?|\bassign\s+|[(,{=]\s*)"
                       r"([A-Za-z_][A-Za-z0-9_$]*)(?![A-Za-z0-9_$])")
    for number, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        parts = re.split(r"(\bmodule\s+\\?[^\s(;]+)", text)
        renamed = 0
        for index in range(1, len(parts), 2):
            names = clashes.get(parts[index].split()[-1].lstrip("\\"), set())
            if not names:
                continue

            def rename(match):
                nonlocal renamed
                if match.group(2) not in names:
                    return match.group(0)
                renamed += 1
                return f"{match.group(1)}{match.group(2)}_net"

            parts[index + 1] = usage.sub(rename, parts[index + 1])
        if not renamed:
            copies.append(path)
            continue
        copy = os.path.join(folder, f"{number}_{os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write("".join(parts))
        copies.append(copy)
    left = net_clashes(parse_netlist(copies))
    if left:
        module, names = sorted(left.items())[0]
        raise CheckError(f"{module}/{sorted(names)[0]} keeps the name of an instance after renaming")
    return copies


def renamed_spef(path, names, copy):
    """A copy of a SPEF file in which the nets of the given names take the suffix _net, as in renamed_netlists.
    Only name map entries of nets with parasitics change, since an instance may have an entry of the same name."""
    with open(existing(path, "SPEF")) as handle:
        lines = handle.readlines()
    nets = set()
    for line in lines:
        match = re.match(r"\*D_NET\s+\*(\d+)\s", line)
        if match:
            nets.add(match.group(1))
        elif line.startswith("*D_NET"):
            raise CheckError(f"{path}: nets without a name map, which this check cannot rename")
    section = None
    renamed = 0
    for number, line in enumerate(lines):
        if line.startswith("*") and not re.match(r"\*\d", line):
            section = line.split()[0]
            continue
        if section != "*NAME_MAP":
            continue
        match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
        if match and match.group(1) in nets and match.group(2) in names:
            lines[number] = f"*{match.group(1)} {match.group(2)}_net\n"
            renamed += 1
    with open(copy, "w") as handle:
        handle.writelines(lines)
    return renamed


def cells_used(modules):
    return {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
