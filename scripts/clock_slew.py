#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flat_inputs
from flat_inputs import TILES
from kit import CheckError

NAME = "clock_slew"
MODES = ["func", "shift", "tap"]
CORNERS = ["slow", "typ", "fast"]
CLOCKS = ["clk", "tck"]
KINDS = ["buffer", "gate", "mux", "register", "sram", "other"]
NUMBER = re.compile(r"\d+(\.\d+)?(e-?\d+)?$")
# the sign-off command's typical-corner limit, applied at every corner as the requirements ask
LIMIT = 0.150


def arguments():
    parser = argparse.ArgumentParser(description="Slew at every clock network pin over both levels, in every mode "
                                                 "and corner.")
    flat_inputs.add_arguments(parser)
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest slew in ns")
    parser.add_argument("--work", default="build/own_checks/clock_slew")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    return parser.parse_args()


def one(args, inputs, final, mode, corner, work):
    log = os.path.join(work, f"{mode}_{corner}.log")
    lines = flat_inputs.session("clock_slew.tcl", inputs, corner, mode, args.sdc, True, log, args.timeout)
    faults = flat_inputs.reading_faults(lines, final)
    whole, partial = flat_inputs.annotation(lines)
    if "SLEW end" not in lines:
        raise CheckError(f"{mode} {corner}: the sta session ended early, see {log}")

    roots = {}
    pins = {}
    for line in lines:
        if not line.startswith("SLEW ") or line == "SLEW end":
            continue
        words = line.split()
        if words[1] == "root" and len(words) == 4 and words[2] in CLOCKS and words[3].isdigit():
            roots[words[2]] = int(words[3])
        elif words[1] == "pin" and len(words) == 6 and words[2] in KINDS and all(map(NUMBER.match, words[4:])):
            pins[words[3]] = (words[2], float(words[4]), float(words[5]))
        else:
            raise CheckError(f"{mode} {corner}: cannot read {line!r} in {log}")
    for clock in CLOCKS:
        if not roots.get(clock):
            raise CheckError(f"{mode} {corner}: no {clock} network pins, see {log}")
    if not pins:
        raise CheckError(f"{mode} {corner}: no clock network pins read, see {log}")
    for tile in TILES:
        if not any(pin.startswith(tile + "/") for pin in pins):
            raise CheckError(f"{mode} {corner}: no clock network pins in {tile}, see {log}")
    return {"pins": pins, "faults": faults, "unannotated": whole + partial, "log": log}


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    inputs, source, final = flat_inputs.resolve(args, CORNERS, work)

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = {pool.submit(one, args, inputs, final, mode, corner, work): (mode, corner) for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CheckError as error:
                failures.append(str(error))

    # pins over the limit, every mode and corner
    over_list = os.path.join(work, "pins_over.txt")
    print(f"{'mode':<6} {'corner':<6} {'pins':>6} {'in tiles':>8} {'worst':>9} {'over':>5}  worst pin")
    with open(over_list, "w") as listing:
        for mode, corner in runs:
            if (mode, corner) not in results:
                print(f"{mode:<6} {corner:<6} {'no result':>6}")
                continue
            result = results[(mode, corner)]
            pins = result["pins"]
            slews = {pin: max(rise, fall) for pin, (_, rise, fall) in pins.items()}
            worst = max(slews, key=slews.get)
            over = sorted((pin for pin in slews if slews[pin] > args.limit), key=slews.get, reverse=True)
            in_tiles = sum(pin.startswith(tuple(tile + "/" for tile in TILES)) for pin in pins)
            print(f"{mode:<6} {corner:<6} {len(pins):>6} {in_tiles:>8} {slews[worst] * 1000:>6.1f} ps {len(over):>5}  "
                  f"{worst} ({pins[worst][0]})")
            for pin in over:
                kind, rise, fall = pins[pin]
                listing.write(f"{mode} {corner} {pin} {kind} rise {rise * 1000:.1f} ps fall {fall * 1000:.1f} ps\n")
            if over:
                failures.append(f"{mode} {corner}: {len(over)} of {len(pins)} pins over {args.limit * 1000:.0f} ps, "
                                f"worst {worst} at {slews[worst] * 1000:.1f} ps")
            if result["faults"]:
                failures.append(f"{mode} {corner}: {result['faults'][0].strip()} ({len(result['faults'])} such lines)")
            if final and result["unannotated"]:
                failures.append(f"{mode} {corner}: {result['unannotated']} loaded nets without parasitics")

    # pins by kind, which only the mode can change
    for mode in MODES:
        found = [results[(mode, corner)] for corner in CORNERS if (mode, corner) in results]
        if not found:
            continue
        counts = {}
        for kind, _, _ in found[0]["pins"].values():
            counts[kind] = counts.get(kind, 0) + 1
        print(f"{mode} pins by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS if kind in counts))
    print(f"limit {args.limit * 1000:.0f} ps at every corner; inputs: {source}; SDC {args.sdc}, clocks propagated")
    print(f"pins over in {over_list}, logs in {work}")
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
