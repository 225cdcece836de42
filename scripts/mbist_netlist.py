#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit
from kit import CheckError

NAME = "mbist_netlist"
TILES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]


def arguments():
    parser = argparse.ArgumentParser(description="The testbench's MBIST run on the final netlists of both levels.")
    parser.add_argument("--top-netlist", default="build/tvd_top/signoff/layout/final.v")
    parser.add_argument("--tile-netlist", default="build/tvd_tile/signoff/layout/final.v")
    parser.add_argument("--bench", default="tb/tvd_tb.sv")
    parser.add_argument("--bench-top", default="tvd_tb")
    parser.add_argument("--plusargs", default="+test=mbist")
    parser.add_argument("--period-ns", default="9.708")
    parser.add_argument("--seeds", default="1", help="random start states, comma separated")
    parser.add_argument("--work", default="build/own_checks/mbist_netlist")
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def run(command, cwd, timeout, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    return result.returncode


def verdict(log, code):
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    # verilator closes a run with its own report lines, which start with a dash
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in own):
        first = next((line for line in own if "ERROR" in line), "BENCH FAIL")
        return False, first.strip()
    errors = [line for line in own if "%Error" in line or "ERROR" in line]
    if errors:
        return False, errors[0].strip()
    if code != 0:
        return False, f"exit {code}"
    if not own or own[-1].strip() != "BENCH PASS":
        return False, f"last line is {own[-1].strip()!r}, not BENCH PASS" if own else "no output"
    return True, "BENCH PASS"


def main():
    args = arguments()
    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(kit.existing(path, "netlist")) for path in (args.top_netlist, args.tile_netlist)]
    bench = os.path.abspath(kit.existing(args.bench, "testbench"))

    # both levels as gates
    modules = kit.parse_netlist(netlists)
    for name in ("tvd_top", "tvd_tile"):
        if name not in modules:
            raise CheckError(f"no module {name} in {' '.join(netlists)}")
    placed = sorted(instance.name for instance in modules["tvd_top"].instances if instance.cell == "tvd_tile")
    if placed != sorted(TILES):
        raise CheckError(f"tvd_top holds tiles {placed}, not {TILES}")
    behavioural = sorted(set(modules) - {"tvd_top", "tvd_tile"})
    if behavioural:
        raise CheckError(f"the netlists define modules other than the two levels: {', '.join(behavioural)}")
    library = kit.Library([kit.cell_lib("typ"), kit.sram_lib("typ")])
    used = kit.cells_used(modules)
    srams = sum(1 for instance in modules["tvd_top"].instances if instance.cell == kit.SRAM)
    srams += len(TILES) * sum(1 for instance in modules["tvd_tile"].instances if instance.cell == kit.SRAM)
    cells = sum(1 for instance in modules["tvd_top"].instances if instance.cell != "tvd_tile")
    cells += len(TILES) * len(modules["tvd_tile"].instances)
    with open(os.path.join(work, "cells.sv"), "w") as handle:
        handle.write(library.models(used - {kit.SRAM}))

    build_log = os.path.join(work, "build.log")
    binary = os.path.join(work, "obj", "mbist_sim")
    if os.path.exists(binary):
        os.remove(binary)
    code = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
                "--top-module", args.bench_top, "-j", "4", "--build-jobs", "4", "-CFLAGS", "-O1",
                "--Mdir", "obj", "-o", "mbist_sim", os.path.join(work, "cells.sv")] + kit.sram_models()
               + kit.renamed_netlists(netlists, modules, os.path.join(work, "netlists")) + [bench],
               work, args.timeout, build_log)
    if code != 0 or not os.path.exists(binary):
        raise CheckError(f"verilator failed to build the gate-level bench, see {build_log}")

    # the bench runs from the project root, where it finds its cases
    print(f"{'run':<28} {'seed':>5} {'result':<40}")
    failures = []
    for seed in args.seeds.split(","):
        log = os.path.join(work, f"mbist_seed{seed}.log")
        code = run([binary] + args.plusargs.split() + [f"+period_ns={args.period_ns}", f"+verilator+seed+{seed}",
                                                       "+verilator+rand+reset+2"], root, args.timeout, log)
        passed, text = verdict(log, code)
        print(f"{args.plusargs:<28} {seed:>5} {text[:60]:<40}")
        if not passed:
            failures.append(f"seed {seed}: {text}")
    shown = [os.path.relpath(path, root) if path.startswith(root + os.sep) else path for path in netlists]
    print(f"{cells} cells and {srams} SRAMs, netlists {' '.join(shown)}")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
