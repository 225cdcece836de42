import argparse
import re
import sys

# a model's setup or hold arc must be the layout's figure without derates, or the guard would go to the wrong arc
MATCH = 0.005
CONSTRAINTS = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}
EDGES = {"rising": "rise", "falling": "fall"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return index


def groups(text, head, start, end):
    for match in re.finditer(head, text[start:end]):
        first = start + match.start()
        yield match, first, group_end(text, first)


def attribute(text, name):
    match = re.search(rf"\b{name} : \"?([^\";]+)\"?;", text)
    return match.group(1) if match else None


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def interpolate(indices, values, load):
    if len(indices) < 2:
        return values[0]
    for low in range(len(indices) - 1):
        if load <= indices[low + 1] or low == len(indices) - 2:
            high = low + 1
            slope = (values[high] - values[low]) / (indices[high] - indices[low])
            return values[low] + slope * (load - indices[low])


def read_figures(path):
    figures = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            port, clock, edge, side, transition, derated, plain, load = line.rstrip("\n").split("\t")
            figures[(port, clock, edge, side, transition)] = {
                "derated": None if derated == "-" else float(derated), "plain": float(plain),
                "load": None if load == "-" else float(load)}
    return figures


def load_variables(text):
    variables = {}
    for match, start, end in groups(text, r"\blu_table_template\(([^)]*)\)\s*\{", 0, len(text)):
        body = text[start:end]
        variables[match.group(1)] = [attribute(body, f"variable_{axis}") for axis in (1, 2, 3)]
    return variables


class Guard:
    def __init__(self, text, figures):
        self.text = text
        self.figures = figures
        self.variables = load_variables(text)
        self.edits = []
        self.rows = []
        self.faults = []
        self.used = set()

    def figure(self, key):
        if key not in self.figures:
            self.faults.append(f"{' '.join(key)}: no layout path for the model's arc")
            return None
        self.used.add(key)
        return self.figures[key]

    def table(self, start, end):
        body = self.text[start:end]
        template = re.match(r"\w+\(([^)]*)\)", body).group(1)
        values = re.search(r"\bvalues\(([^)]*)\)", body)
        index = re.search(r"\bindex_1\(\"([^\"]*)\"\)", body)
        return {"template": template, "values": numbers(values.group(1)),
                "index": numbers(index.group(1)) if index else [],
                "span": (start + values.start(1), start + values.end(1)), "multiple": "index_2" in body}

    def shift(self, table, guard):
        start, end = table["span"]
        moved = NUMBER.sub(lambda number: f"{float(number.group(0)) + guard:.5f}", self.text[start:end])
        self.edits.append((start, end, moved))

    def constraint(self, pin, related, kind, tables):
        check, edge = kind.rsplit("_", 1)
        for name, table in tables.items():
            key = (pin, related, EDGES[edge], CONSTRAINTS[check], TABLES[name])
            figure = self.figure(key)
            if figure is None:
                continue
            model = table["values"][0]
            if abs(model - figure["plain"]) > MATCH:
                self.faults.append(f"{pin} {kind} {name}: model {model:.4f} ns, layout without derates "
                                   f"{figure['plain']:.4f} ns")
                continue
            guard = figure["derated"] - figure["plain"]
            self.shift(table, guard)
            self.rows.append([pin, related, kind, name, model, figure["derated"], guard, 0.0])

    # One table serves both analyses, so the edge with the earliest min delay is cut down to it at the
    # layout's load and the other edge keeps the max delay. The cut edge's own max delay is then early by
    # its min-to-max spread, which the report gives as max_short_ns.
    def delay(self, pin, related, kind, tables):
        edge = EDGES[kind.split("_")[0]]
        found = {}
        for name, table in tables.items():
            if table["multiple"] or (table["index"] and self.variables.get(table["template"], [None])[0]
                                     != "total_output_net_capacitance"):
                self.faults.append(f"{pin} {kind} {name}: table is not indexed by load alone")
                return
            late = self.figure((pin, related, edge, "max", TABLES[name]))
            early = self.figure((pin, related, edge, "min", TABLES[name]))
            if late is None or early is None:
                return
            found[name] = (table, late, early)
        latest = max(found, key=lambda name: found[name][1]["plain"])
        earliest = min(found, key=lambda name: found[name][2]["plain"])
        for name, (table, late, early) in found.items():
            model = interpolate(table["index"], table["values"], early["load"])
            guard = 0.0
            if name == earliest and name != latest:
                guard = min(0.0, early["plain"] - model)
                self.shift(table, guard)
            elif name == earliest:
                print(f"note: {pin} {kind} sets its max and min delay on the same edge, so its min delay stays "
                      f"{model - early['plain']:.3f} ns late")
            short = max(0.0, late["plain"] - (model + guard)) if guard else 0.0
            layout = early["plain"] if guard else late["plain"]
            self.rows.append([pin, related, kind, name, model, layout, guard, short])

    def run(self):
        cell_pins = groups(self.text, r"\bpin\(\"([^\"]+)\"\)\s*\{", 0, len(self.text))
        for match, start, end in cell_pins:
            pin = match.group(1)
            clock = attribute(self.text[start:end], "clock") == "true"
            for _, first, last in groups(self.text, r"\btiming\(\)\s*\{", start, end):
                body = self.text[first:last]
                kind = attribute(body, "timing_type")
                related = attribute(body, "related_pin")
                tables = {table.group(1): self.table(begin, finish) for table, begin, finish in
                          groups(self.text, r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", first, last)}
                if clock and kind.endswith("clock_tree_path"):
                    continue
                if kind.rsplit("_", 1)[0] in CONSTRAINTS and kind.rsplit("_", 1)[1] in EDGES:
                    self.constraint(pin, related, kind, tables)
                elif kind in ("rising_edge", "falling_edge"):
                    self.delay(pin, related, kind, tables)
                else:
                    self.faults.append(f"{pin}: no guard rule for a {kind} arc")
        for port in sorted({key[0] for key in set(self.figures) - self.used}):
            print(f"note: {port} is timed in the layout on an edge that has no arc in the model")

    def written(self):
        text = self.text
        for start, end, moved in sorted(self.edits, reverse=True):
            text = text[:start] + moved + text[end:]
        return text


def summary(rows):
    largest = {}
    for pin, related, kind, name, model, layout, guard, short in rows:
        check = kind.split("_")[0] if kind.split("_")[0] in CONSTRAINTS else "min delay"
        group = (re.sub(r"\[\d+\]$", "", pin), check)
        if group not in largest or abs(guard) > abs(largest[group][0]):
            largest[group] = (guard, short)
    print(f"{'port':<14} {'check':<9} {'guard ns':>8} {'max short ns':>12}")
    for (port, check), (guard, short) in sorted(largest.items()):
        print(f"{port:<14} {check:<9} {guard:>+8.3f} {short:>12.3f}")


def main():
    parser = argparse.ArgumentParser(description="Guard bands on a timing model written without derates.")
    parser.add_argument("written", help="the model as write_timing_model wrote it")
    parser.add_argument("--figures", required=True, help="port figures of the layout with and without derates")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.written) as handle:
        guard = Guard(handle.read(), read_figures(args.figures))
    guard.run()
    if guard.faults:
        sys.exit("\n".join(guard.faults))
    with open(args.report, "w") as handle:
        handle.write("pin\trelated_pin\ttiming_type\ttable\tmodel_ns\tlayout_ns\tguard_ns\tmax_short_ns\n")
        for row in guard.rows:
            handle.write("\t".join(row[:4] + [f"{value:.4f}" for value in row[4:]]) + "\n")
    with open(args.out, "w") as handle:
        handle.write(guard.written())
    summary(guard.rows)


if __name__ == "__main__":
    main()
