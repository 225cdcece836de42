#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit
from hierarchy import Design, path_of
from kit import CheckError

NAME = "scan_shift"
PERIOD = 40
# the testbench changes scan_in 10 ns into the cycle and reads scan_out 35 ns into it, with the clocks high
# for the first half, so the shift that a chain shows follows from the edges and levels of its elements
INPUT_AT = 10
SAMPLE_AT = 35


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a final netlist through every chain.")
    parser.add_argument("netlists", nargs="*", default=["build/tvd_tile/signoff/layout/final.v"],
                        help="structural netlists, the top and every hardened block it instantiates")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--chain-report", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--clocks", default="clk,tck", help="ports pulsed as shift clocks")
    parser.add_argument("--high", default="rst_n,trst_n,scan_en,scan_mode", help="ports held at 1")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="spare cells, which stand on no chain until an ECO connects them")
    parser.add_argument("--work", default="build/own_checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def trace_chain(design, out_bit, memo):
    elements = []
    parity = [0]

    def clocked(stack, instance, cell, kind):
        pin, active = cell.clock_pin()
        port, inverted = design.clock_of(stack, instance, pin, memo)
        elements.append((path_of(stack, instance.name), kind, active ^ inverted, port))

    def step(stack, instance, cell, pin):
        name = path_of(stack, instance.name)
        source = cell.output_source(pin)
        if source is None or source[0] == "gate":
            raise CheckError(f"{out_bit}: the chain passes through {cell.name} {name}/{pin}")
        parity[0] ^= source[2]
        if source[0] == "logic":
            return source[1]
        if cell.is_flop:
            data = cell.scan_data()
            if data is None:
                raise CheckError(f"{out_bit}: {name} ({cell.name}) has no scan input")
            clocked(stack, instance, cell, "edge")
            return data
        found = kit.selects(kit.parse_function(cell.sequential[2].attr("data_in")), {})
        if found is None:
            raise CheckError(f"{out_bit}: latch {name} ({cell.name}) has no single data input")
        parity[0] ^= found[1]
        clocked(stack, instance, cell, "level")
        return found[0]

    port, index = design.walk(out_bit, step)
    bit = design.top.bits(port)[index]
    return bit, elements[::-1], parity[0]


def module_leaves(design, stack=None):
    stack = stack or [(design.top, None)]
    for instance in stack[-1][0].instances:
        child = design.modules.get(instance.cell)
        if child is not None:
            yield from module_leaves(design, stack + [(child, instance)])
        else:
            yield stack, instance


def loads_of(design, module, memo):
    """The nets of a module that reach a cell input, a block pin, an output port or an assign."""
    if module.name in memo:
        return memo[module.name]
    found = set()
    for port in module.ports:
        if module.directions.get(port) in ("output", "inout"):
            found.update(module.bits(port))
    for _, right in module.assigns:
        found.add(right)
    for instance in module.instances:
        child = design.modules.get(instance.cell)
        cell = design.library.cells.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child is not None and child.directions.get(pin) != "output" or cell is not None and pin in cell.inputs:
                found.update(bits)
    memo[module.name] = found
    return found


def spare_in_use(design, stack, instance, cell, tie_net, loads, clocks, memo):
    """A spare cell is in use when an output has a load or an input leaves the spare tie nets. A flop's clock pin
    on a shift clock does not count, because the tile's spare flops are clocked from its tree while unused."""
    module = stack[-1][0]
    clock = cell.clock_pin()
    for pin, bits in instance.pins.items():
        if pin in cell.outputs:
            if any(bit in loads_of(design, module, loads) for bit in bits):
                return True
            continue
        if all(tie_net.fullmatch(bit) for bit in bits):
            continue
        if clock is not None and pin == clock[0]:
            try:
                if design.clock_of(stack, instance, pin, memo)[0] in clocks:
                    continue
            except CheckError:
                pass
        return True
    return False


def shift_cycles(elements):
    time = INPUT_AT
    for _, kind, active, _ in elements:
        start = 0 if active else PERIOD // 2
        if kind == "edge":
            time = ((time - start) // PERIOD + 1) * PERIOD + start
        elif (time - start) % PERIOD >= PERIOD // 2:
            time += PERIOD - (time - start) % PERIOD
    return (time - SAMPLE_AT) // PERIOD + 1


def read_chain_report(path):
    lengths = {}
    with open(kit.existing(path, "chain report")) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+)(?: on \S+)?: (\d+) flops", line)
            if not match:
                raise CheckError(f"{path}: cannot read line {line.strip()!r}")
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path}: no chains")
    return lengths


def testbench(top, cycles, chains, clocks, high):
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in high:
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b1;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer response;

  {top.name} dut (
{ports}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
    response = $fopen("response.hex", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #{INPUT_AT} scan_in = pattern[cycle];
      #{PERIOD // 2 - INPUT_AT} clock = 1'b0;
      #{SAMPLE_AT - PERIOD // 2} $fwrite(response, "%h\\n", scan_out);
      #{PERIOD - SAMPLE_AT} clock = 1'b1;
    end
    $fclose(response);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def patterns(chains, longest, seed):
    """Walking one, pseudo-random bits, walking zero: each bit stream long enough to flush every chain."""
    flush = longest + 8
    generator = random.Random(seed)
    columns = []
    for _ in range(chains):
        bits = [0] * flush + [1] + [0] * flush
        bits += [generator.randint(0, 1) for _ in range(max(2 * longest, 256))]
        bits += [1] * flush + [0] + [1] * flush
        columns.append(bits)
    return columns, flush


def run(command, cwd, timeout, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}: {' | '.join(tail)}")


# the netlists and their cell models built by Verilator, the bench run, and its response words
def simulate(name, bench, design, library, netlists, modules, work, cycles, args, optimize):
    with open(os.path.join(work, f"{name}_tb.sv"), "w") as handle:
        handle.write(bench)
    used = design.cells_of_design()
    with open(os.path.join(work, "cells.sv"), "w") as handle:
        handle.write(library.models(used - {kit.SRAM}))
    simulated = kit.renamed_netlists(netlists, modules, os.path.join(work, "netlists"))
    sources = [f"{name}_tb.sv", "cells.sv"] + simulated
    if kit.SRAM in used:
        sources += kit.sram_models()
    response_path = os.path.join(work, "response.hex")
    if os.path.exists(response_path):
        os.remove(response_path)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique", "--top-module", f"{name}_tb",
         "-j", "4", "--build-jobs", "4", "-CFLAGS", optimize, "--Mdir", "obj", "-o", f"{name}_sim"] + sources,
        work, args.timeout, os.path.join(work, "build.log"))
    run([f"obj/{name}_sim", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        work, args.timeout, os.path.join(work, "sim.log"))
    with open(response_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise CheckError(f"{response_path}: {len(lines)} cycles of {cycles}")
    try:
        return [int(line, 16) for line in lines]
    except ValueError:
        raise CheckError(f"{response_path}: unknown bits in scan_out")


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(kit.existing(path, "netlist")) for path in args.netlists]
    modules = kit.parse_netlist(netlists)
    library = kit.Library([kit.cell_lib("typ"), kit.sram_lib("typ")])
    design = Design(modules, library, args.top)
    top = design.top
    for port in ("scan_in", "scan_out"):
        if port not in top.ports:
            raise CheckError(f"{top.name} has no port {port}")
    chain_count = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != chain_count:
        raise CheckError(f"{top.name}: scan_in and scan_out differ in width")

    # chains from the netlist
    memo = {}
    chains = []
    broken = []
    on_chain = set()
    for index in range(chain_count):
        out_bit = top.bits("scan_out")[chain_count - 1 - index]
        expected_in = top.bits("scan_in")[chain_count - 1 - index]
        try:
            in_bit, elements, parity = trace_chain(design, out_bit, memo)
            if in_bit != expected_in:
                raise CheckError(f"{out_bit} traces back to {in_bit}, not {expected_in}")
            names = [element[0] for element in elements]
            repeated = on_chain.intersection(names) | {name for name in names if names.count(name) > 1}
            if repeated:
                raise CheckError(f"{out_bit}: {sorted(repeated)[0]} stands on more than one chain position")
            for name, _, _, port in elements:
                if port not in args.clocks.split(","):
                    raise CheckError(f"{name} is clocked from {port}, which is no shift clock")
        except CheckError as error:
            broken.append(str(error))
            print(f"chain {index:>2}: {error}")
            continue
        on_chain.update(names)
        chains.append({"index": index, "elements": elements, "parity": parity, "shift": shift_cycles(elements),
                       "flops": sum(1 for element in elements if element[1] == "edge"),
                       "latches": sum(1 for element in elements if element[1] == "level"),
                       "clocks": sorted({element[3] for element in elements})})
    if broken:
        raise CheckError(f"{len(broken)} of {chain_count} chains do not trace from scan_in to scan_out: {broken[0]}")

    # every flop of the design on a chain, spare flops too once an ECO uses them
    tie_net = re.compile(rf"{re.escape(args.spare_prefix)}\d+_low(_\d+)?")
    clock_bits = {bit for port in args.clocks.split(",") for bit in top.bits(port)}
    flops = []
    spares = []
    used = []
    loads = {}
    for stack, instance in module_leaves(design):
        cell = library.cells.get(instance.cell)
        if cell is None or not cell.is_flop:
            continue
        name = path_of(stack, instance.name)
        if instance.name.startswith(args.spare_prefix):
            if name not in on_chain and not spare_in_use(design, stack, instance, cell, tie_net, loads, clock_bits,
                                                         memo):
                spares.append(name)
                continue
            used.append(name)
        flops.append((name, cell))
    plain = [name for name, cell in flops if cell.scan_data() is None]
    missing = [name for name, cell in flops if cell.scan_data() is not None and name not in on_chain]

    reported = read_chain_report(args.chain_report) if args.chain_report else {}
    unknown = sorted(set(reported) - set(range(chain_count)))
    if unknown:
        raise CheckError(f"the chain report lists chain {unknown[0]}, which {top.name} does not have")

    # simulation
    longest = max(chain["shift"] for chain in chains)
    columns, flush = patterns(chain_count, longest, args.seed)
    cycles = len(columns[0])
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(columns[index][cycle] << index for index in range(chain_count))
            handle.write(f"{word:0{(chain_count + 3) // 4}x}\n")
    bench = testbench(top, cycles, chain_count, args.clocks.split(","), args.high.split(","))
    words = simulate("scan_shift", bench, design, library, netlists, modules, work, cycles, args, "-O1")

    # compare
    failures = []
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'clocks':<8} {'shift':>6} {'seen':>6} {'report':>6} {'errors':>6}")
    for chain in chains:
        index = chain["index"]
        seen = [(word >> index) & 1 ^ chain["parity"] for word in words]
        column = columns[index]
        errors = sum(1 for cycle in range(chain["shift"], cycles) if seen[cycle] != column[cycle - chain["shift"]])
        ones = [cycle for cycle in range(flush, cycles) if seen[cycle] == 1]
        observed = ones[0] - flush if ones else None
        report = reported.get(index)
        print(f"{index:>5} {chain['flops']:>6} {chain['latches']:>7} {','.join(chain['clocks']):<8} "
              f"{chain['shift']:>6} {observed if observed is not None else '-':>6} "
              f"{report if report is not None else '-':>6} {errors:>6}")
        if errors:
            shown = f"shifts {observed} cycles" if observed is not None else "never shows the walking one"
            failures.append(f"chain {index} {shown}, {chain['shift']} expected, {errors} bits wrong")
        if report is not None and report != chain["flops"]:
            failures.append(f"chain {index} has {chain['flops']} flops, the chain report says {report}")
    total = sum(chain["flops"] for chain in chains)
    counted = f" ({len(used)} of them used spares, first {used[0]})" if used else ""
    print(f"{total} flops on {chain_count} chains, {len(flops)} flops in {top.name}{counted} and {len(spares)} spare flops "
          f"aside, {cycles} shift cycles at {PERIOD} ns, scan_mode and scan_en high")
    if plain:
        failures.append(f"{len(plain)} flops have no scan input, first {plain[0]}")
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
