#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flat_inputs
from kit import CheckError

NAME = "flat_timing"
MODES = ["func", "shift", "tap"]
CORNERS = ["slow", "fast"]


def arguments():
    parser = argparse.ArgumentParser(description="Setup and hold over both levels, flat, in every mode and corner.")
    flat_inputs.add_arguments(parser)
    parser.add_argument("--work", default="build/own_checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    return parser.parse_args()


def one(args, inputs, final, tree, mode, corner, work):
    log = os.path.join(work, f"{mode}_{corner}.log")
    lines = flat_inputs.session("flat_timing.tcl", inputs, corner, mode, args.sdc, tree, log, args.timeout)
    faults = flat_inputs.reading_faults(lines, final)
    whole, partial = flat_inputs.annotation(lines)
    slack = {}
    for line in lines:
        match = re.match(r"FLAT slack (max|min) (\S+) (\S+)$", line)
        if match:
            slack[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(slack) != {"max", "min"}:
        raise CheckError(f"{mode} {corner}: no slack in {log}")
    for side, (worst, _) in slack.items():
        if abs(worst) > 1e6:
            raise CheckError(f"{mode} {corner}: no constrained {side} path, see {log}")
    return {"mode": mode, "corner": corner, "slack": slack, "faults": faults, "unannotated": whole + partial,
            "log": log}


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    inputs, source, final = flat_inputs.resolve(args, CORNERS, work)
    tree = final or args.tree

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = {pool.submit(one, args, inputs, final, tree, mode, corner, work): (mode, corner) for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CheckError as error:
                failures.append(str(error))

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'unannotated':>11}")
    for mode, corner in runs:
        if (mode, corner) not in results:
            print(f"{mode:<6} {corner:<6} {'no result':>10}")
            continue
        result = results[(mode, corner)]
        setup, hold = result["slack"]["max"], result["slack"]["min"]
        print(f"{mode:<6} {corner:<6} {setup[0]:>10.3f} {setup[1]:>11.3f} {hold[0]:>10.3f} {hold[1]:>10.3f} "
              f"{result['unannotated']:>11}")
        if setup[0] < 0:
            failures.append(f"{mode} {corner} setup WNS {setup[0]:.3f} ns")
        if hold[0] < 0:
            failures.append(f"{mode} {corner} hold WNS {hold[0]:.3f} ns")
        if result["faults"]:
            failures.append(f"{mode} {corner}: {result['faults'][0].strip()} ({len(result['faults'])} such lines)")
        if final and result["unannotated"]:
            failures.append(f"{mode} {corner}: {result['unannotated']} loaded nets without parasitics")
    print(f"inputs: {source}; SDC {args.sdc}, clocks {'propagated' if tree else 'ideal (no tree yet)'}; "
          f"logs in {work}")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
