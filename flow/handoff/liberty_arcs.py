import argparse
import re
import sys


def group(text, head):
    start = text.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def arcs(text, pin):
    body = group(text, f'pin("{pin}")')
    if body is None:
        sys.exit(f"no pin {pin}")
    found = {}
    position = 0
    while True:
        timing = group(body[position:], "timing()")
        if timing is None:
            return found
        position = body.index(timing, position) + len(timing)
        kind = re.search(r"timing_type : (\w+);", timing).group(1)
        related = re.search(r'related_pin : "([^"]+)";', timing)
        table = re.search(r'(rise_constraint|cell_rise)\([^)]*\) \{.*?values\("([^"]+)"\)', timing, re.S)
        first = float(table.group(2).split(",")[0])
        found[kind] = (related.group(1) if related else "", table.group(1), first)


parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("libs", nargs="+", help="corner=file, slowest first")
options = parser.parse_args()

rows = {}
for entry in options.libs:
    corner, path = entry.split("=", 1)
    with open(path) as handle:
        text = handle.read()
    voltage = float(re.search(r"nom_voltage\s*:\s*([0-9.]+)", text).group(1))
    inputs = arcs(text, options.input)
    outputs = arcs(text, options.output)
    for kind in ("setup_rising", "hold_rising"):
        if kind not in inputs:
            sys.exit(f"{path}: no {kind} arc on {options.input}")
    if "rising_edge" not in outputs:
        sys.exit(f"{path}: no rising_edge arc on {options.output}")
    rows[corner] = (voltage, inputs["setup_rising"], inputs["hold_rising"], outputs["rising_edge"])

corners = list(rows)
slowest, fastest = corners[0], corners[-1]
voltage, setup, hold, output = rows[slowest]
print(f"{slowest} ({voltage} V): setup_rising {options.input} to {setup[0]}, "
      f"{setup[1]} {setup[2]:.5f} ns")
voltage, setup, hold, output = rows[fastest]
print(f"{fastest} ({voltage} V): hold_rising {options.input} to {hold[0]}, "
      f"{hold[1]} {hold[2]:.5f} ns")
print("corner\tvoltage\tsetup\thold\tclock to output (least load)")
for corner, (voltage, setup, hold, output) in rows.items():
    print(f"{corner}\t{voltage}\t{setup[2]:.5f}\t{hold[2]:.5f}\t{output[2]:.5f}")

# a session with several corners loaded gives every view the same arcs, the slow ones
failures = []
delays = [rows[corner][3][2] for corner in corners]
if any(later >= earlier for earlier, later in zip(delays, delays[1:])):
    failures.append(f"clock to output of {options.output} does not fall from {slowest} to {fastest}: {delays}")
for position, name in ((1, "setup"), (2, "hold")):
    values = [rows[corner][position][2] for corner in corners]
    if len(set(values)) != len(values):
        failures.append(f"{name} of {options.input} repeats between corners: {values}")
if len({rows[corner][0] for corner in corners}) != len(corners):
    failures.append("nominal voltage repeats between corners")
if failures:
    sys.exit("\n".join(failures))
print("arcs differ between corners as expected")
