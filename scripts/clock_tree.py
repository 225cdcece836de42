#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flat_inputs
from flat_inputs import TILES
from kit import CheckError

NAME = "clock_tree"
INSERTION_MAX = 5.1
SKEW_MAX = 0.7
TILE_MAX = 3.1
TILE_SPREAD_MAX = 0.3
TOP_MAX = 1.7
TOP_SPREAD_MAX = 0.1
DERATED = "1.05"
PLAIN = "1.0"


def arguments():
    parser = argparse.ArgumentParser(description="Clock insertion and skew over both levels at the slow corner.")
    flat_inputs.add_arguments(parser)
    parser.add_argument("--work", default="build/own_checks/clock_tree")
    return parser.parse_args()


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    inputs, source, final = flat_inputs.resolve(args, ["slow"], work)
    log = os.path.join(work, "func_slow.log")
    # the arrivals need a propagated clock, so a placed database without a tree is measured on its bare clock nets
    lines = flat_inputs.session("clock_tree.tcl", inputs, "slow", "func", args.sdc, True, log, args.timeout)
    faults = flat_inputs.reading_faults(lines, final)
    whole, partial = flat_inputs.annotation(lines)
    if "CLOCK end" not in lines:
        raise CheckError(f"the sta session ended early, see {log}")

    sinks = {DERATED: {}, PLAIN: {}}
    entries = {DERATED: {}, PLAIN: {}}
    captures = []
    for line in lines:
        if not line.startswith("CLOCK ") or line == "CLOCK end":
            continue
        words = line.split()
        if words[1] == "sink" and len(words) == 6:
            sinks[words[2]][words[4]] = (words[3], float(words[5]))
        elif words[1] == "entry" and len(words) == 6:
            entries[words[2]].setdefault(words[3], {})[words[4]] = float(words[5])
        elif words[1] == "capture" and len(words) == 5:
            captures.append((words[2], words[3], words[4]))
        else:
            raise CheckError(f"cannot read {line!r} in {log}")
    if not sinks[DERATED] or set(sinks[DERATED]) != set(sinks[PLAIN]):
        raise CheckError(f"no clk sinks, or different sinks with and without derate, see {log}")
    for tile in TILES:
        if tile not in entries[PLAIN]:
            raise CheckError(f"no clk arrival at the clock pin of {tile}")

    rows = []
    failures = []

    def judge(figure, value, limit, passed, where=""):
        rows.append((figure, f"{value:.3f} ns", limit, "pass" if passed else "FAIL", where))
        if not passed:
            failures.append(f"{figure} {value:.3f} ns (limit {limit})")

    # both levels, derated
    derated = sinks[DERATED]
    latest = max(derated, key=lambda pin: derated[pin][1])
    earliest = min(derated, key=lambda pin: derated[pin][1])
    judge("insertion, 5% late derate", derated[latest][1], f"<= {INSERTION_MAX}", derated[latest][1] <= INSERTION_MAX,
          latest)
    skew = derated[latest][1] - derated[earliest][1]
    judge("skew over both levels", skew, f"<= {SKEW_MAX}", skew <= SKEW_MAX, f"earliest {earliest}")

    # each part without derate
    plain = sinks[PLAIN]
    arrivals = {}
    for tile in TILES:
        arrivals[tile] = min(entries[PLAIN][tile].values())
        members = {pin: time - arrivals[tile] for pin, (_, time) in plain.items() if pin.startswith(tile + "/")}
        if not members:
            raise CheckError(f"no clk sinks in {tile}")
        last = max(members, key=members.get)
        first = min(members, key=members.get)
        judge(f"{tile} own part", members[last], f"<= {TILE_MAX}", members[last] <= TILE_MAX, last)
        spread = members[last] - members[first]
        judge(f"{tile} own spread", spread, f"<= {TILE_SPREAD_MAX}", spread <= TILE_SPREAD_MAX,
              f"{len(members)} sinks")
    for tile in TILES:
        judge(f"top part to {tile}", arrivals[tile], f"<= {TOP_MAX}", arrivals[tile] <= TOP_MAX)
    spread = max(arrivals.values()) - min(arrivals.values())
    judge("top part, spread of the four", spread, f"<= {TOP_SPREAD_MAX}", spread <= TOP_SPREAD_MAX)
    top_sinks = [time for pin, (_, time) in plain.items() if not pin.startswith(tuple(tile + "/" for tile in TILES))]

    # capture registers against their SRAM
    registers = {}
    for pin, (kind, time) in plain.items():
        if kind == "register":
            registers[pin.rsplit("/", 1)[0]] = time
    early = []
    worst = None
    for sram, port, register in captures:
        sram_time = plain.get(f"{sram}/{port}_CLK")
        if sram_time is None or register not in registers:
            raise CheckError(f"no clk arrival at {sram}/{port}_CLK or at capture register {register}")
        margin = registers[register] - sram_time[1]
        if worst is None or margin < worst[0]:
            worst = (margin, register, f"{sram}/{port}_CLK")
        if margin < -0.0005:
            early.append(register)
    if worst is None:
        raise CheckError("no SRAM capture register found")
    judge("capture clock after its SRAM", worst[0], ">= 0", not early,
          f"{worst[1]} against {worst[2]}, {len(early)} of {len(captures)} registers earlier")

    print(f"{'figure':<32} {'value':>10}  {'limit':<8} {'status':<6} where")
    for figure, value, limit, status, where in rows:
        print(f"{figure:<32} {value:>10}  {limit:<8} {status:<6} {where}")
    print(f"{len(plain)} clk sinks ({len(top_sinks)} in the top), slow corner, mode func; inputs: {source}; "
          f"{whole + partial} loaded nets without parasitics")
    if faults:
        failures.append(f"{faults[0].strip()} ({len(faults)} such lines)")
    if final and whole + partial:
        failures.append(f"{whole + partial} loaded nets without parasitics")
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
