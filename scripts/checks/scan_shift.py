"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty import LibertyError, memory_model, model, pass_through, read_cells, scan_path  # noqa: E402
from netlist import Design, NetlistError, read_netlists  # noqa: E402
from tech import read_tech  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCK_PORTS = ("clk", "hclk")
HIGH_PORTS = ("scan_en", "test_mode", "rst_n", "hresetn")
CHECKED_BITS = 256
started = time.time()


def say(text):
    print(f"scan-shift: [{time.time() - started:5.1f} s] {text}", flush=True)


def fail(text):
    print(f"scan-shift: {text}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            fail(f"top module {requested} is not in the netlists")
        return requested
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"the netlists hold {len(tops)} top modules ({', '.join(tops)}): name one with --top")
    return tops[0]


def trace_chains(design, cells, chain_count):
    """Follow each chain from scan_in[k] through buffers, inverters and scan flops to scan_out[k]."""
    loads = {}
    for index, (path, cell, pins) in enumerate(design.leaves):
        for pin in cells[cell].inputs() if cell in cells else []:
            for bit in pins.get(pin, []):
                loads.setdefault(bit, []).append((index, pin))
    port_of = {}
    for bit, (direction, net) in design.ports.items():
        if direction == "output" and bit.startswith("scan_out["):
            port_of.setdefault(net, []).append(bit)

    buffers = {}
    flops = {}
    for name, cell in cells.items():
        through = pass_through(cell)
        if through:
            buffers[name] = through
        scan = scan_path(cell) if cell.flops else None
        if scan:
            flops[name] = scan

    def next_stops(net):
        """Chain stops reached from a net: scan inputs and output ports, with the inversions on the way."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of.get(current, []):
                stops.append(("port", port, inversions))
            for index, pin in loads.get(current, []):
                path, cell, pins = design.leaves[index]
                if cell in flops and pin == flops[cell][0]:
                    stops.append(("flop", index, inversions))
                elif cell in buffers and pin == buffers[cell][0]:
                    output = pins.get(buffers[cell][1], [])
                    if output:
                        pending.append((output[0], inversions + buffers[cell][2]))
        return stops

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in design.ports or scan_out not in design.ports:
            fail(f"chain {chain}: the design has no {scan_in} or {scan_out}")
        net = design.ports[scan_in][1]
        members = []
        inversions = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = members[-1] if members else scan_in
                listed = ", ".join(design.leaves[stop[1]][0] if stop[0] == "flop" else stop[1] for stop in stops[:4])
                fail(f"chain {chain}: after {where} the chain reaches {len(stops)} scan inputs or outputs ({listed})")
            kind, target, count = stops[0]
            inversions += count
            if kind == "port":
                if target != scan_out:
                    fail(f"chain {chain}: ends on {target} instead of {scan_out}")
                break
            path, cell, pins = design.leaves[target]
            if target in on_chain:
                fail(f"chain {chain}: {path} is reached twice")
            on_chain.add(target)
            members.append(path)
            inversions += flops[cell][2]
            output = pins.get(flops[cell][1], [])
            if not output:
                fail(f"chain {chain}: {path} has no output net")
            net = output[0]
        if not members:
            fail(f"chain {chain}: {scan_in} reaches {scan_out} through no flop")
        chains.append((chain, members, inversions % 2))
        say(f"chain {chain}: {scan_in} to {scan_out}, {len(members)} flops, "
            f"{inversions} inversions, {'inverting' if inversions % 2 else 'not inverting'}")

    unchained = [path for index, (path, cell, _) in enumerate(design.leaves) if cell in flops and index not in on_chain]
    return chains, unchained


def write_wrapper(path, design, top, chain_count):
    """Connect the design to the bench: shift mode held, clocks tied together, other inputs low."""
    lines = [
        "module scan_shift_dut (",
        "  input clock,",
        f"  input [{chain_count - 1}:0] scan_in,",
        f"  output [{chain_count - 1}:0] scan_out",
        ");",
        f"  {top} level (",
    ]
    connections = []
    for port in design.top.ports:
        direction = design.top.direction.get(port)
        if port in CLOCK_PORTS:
            connections.append(f"    .{port}(clock)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in HIGH_PORTS:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def run(command, log, timeout, what):
    say(f"{what}, log in {log}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran over {timeout} s")
    except OSError as error:
        fail(f"{what} could not start: {error}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{what} failed with exit code {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then the netlist of each hardened block")
    parser.add_argument("--top", help="top module, by default the one that no other instantiates")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    options = parser.parse_args()

    # Read the netlists and the cells they use
    for path in options.netlists + [options.tech]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(options.out, exist_ok=True)
    say(f"reading {', '.join(options.netlists)}")
    try:
        modules = read_netlists(options.netlists)
    except NetlistError as error:
        fail(f"netlist: {error}")
    top = top_module(modules, options.top)
    used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    tech = read_tech(options.tech)
    libraries = tech["slow_libs"]
    say(f"reading Liberty of {len(used)} cell types from {len(libraries)} files")
    try:
        cells = read_cells(libraries, used)
    except (LibertyError, OSError) as error:
        fail(f"liberty: {error}")

    # Physical cells (taps, fillers) have no Liberty view and no pins
    unconnected = set(used) - set(cells)
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in unconnected and pins:
                fail(f"{cell} ({name}) has pins but no Liberty view")
    if unconnected:
        say(f"physical cells without a view: {', '.join(sorted(unconnected))}")

    # Flatten and trace the chains
    try:
        design = Design(modules, top, lambda cell: cells[cell].widths() if cell in cells else None)
    except NetlistError as error:
        fail(f"netlist: {error}")
    if "scan_in" not in design.top.ranges:
        fail(f"{top} has no scan_in bus")
    msb, lsb = design.top.ranges["scan_in"]
    chain_count = abs(msb - lsb) + 1
    say(f"{top}: {len(design.leaves)} leaf instances, {chain_count} chains")
    try:
        chains, unchained = trace_chains(design, cells, chain_count)
    except LibertyError as error:
        fail(f"liberty: {error}")
    if unchained:
        for path in unchained[:10]:
            say(f"scan flop {path} is on no chain")
        fail(f"{len(unchained)} scan flops are on no chain")
    table = os.path.join(options.out, "chains.txt")
    with open(table, "w") as stream:
        for chain, members, inverted in chains:
            stream.write(f"{chain} {len(members)} {inverted}\n")
    with open(os.path.join(options.out, "chain_members.txt"), "w") as stream:
        for chain, members, inverted in chains:
            stream.write(f"chain {chain} flops {len(members)} inverted {inverted}\n")
            stream.writelines(f"  {member}\n" for member in members)

    # Build the cell models from Liberty, in this work folder only
    models = os.path.join(options.out, "cells.v")
    try:
        with open(models, "w") as stream:
            for name in sorted(used):
                if name in unconnected:
                    stream.write(f"module {name} ();\nendmodule\n")
                elif cells[name].buses:
                    stream.write(memory_model(cells[name]))
                else:
                    stream.write(model(cells[name]))
    except LibertyError as error:
        fail(f"model: {error}")
    wrapper = os.path.join(options.out, "scan_shift_dut.v")
    write_wrapper(wrapper, design, top, chain_count)
    say(f"wrote models of {len(used)} cell types to {models}")

    # Compile and shift
    bench = os.path.join(HERE, "scan_shift_tb.sv")
    sources = [bench, wrapper, models] + options.netlists
    longest = max(len(members) for _, members, _ in chains)
    plusargs = [f"+chains={table}", f"+checked_bits={CHECKED_BITS}"]
    if options.simulator == "icarus":
        image = os.path.join(options.out, "scan_shift.vvp")
        run(["iverilog", "-g2012", f"-DCHAINS={chain_count}", "-s", "scan_shift_tb", "-o", image] + sources,
            os.path.join(options.out, "compile.log"), options.timeout, "compiling with Icarus")
        command = ["vvp", "-n", image] + plusargs
    else:
        folder = os.path.join(options.out, "verilator")
        shutil.rmtree(folder, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
             f"-DCHAINS={chain_count}", "-O1", "-j", str(options.threads), "--Mdir", folder, "-o", "scan_shift"] + sources,
            os.path.join(options.out, "compile.log"), options.timeout, "compiling with Verilator")
        command = [os.path.join(folder, "scan_shift")] + plusargs
    say(f"shifting {longest + CHECKED_BITS} cycles through {chain_count} chains")
    log = os.path.join(options.out, "shift.log")
    run(command, log, options.timeout, "simulating")

    # Read the bench's verdict, chain by chain
    with open(log) as stream:
        lines = stream.read().splitlines()
    reported = {}
    verdict = None
    for line in lines:
        match = re.match(r"scan-shift: chain (\d+): (\d+) bits checked, (\d+) lost", line)
        if match:
            reported[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if line.startswith("scan-shift:"):
            print(line)
        if line in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
            verdict = line
    if verdict is None:
        fail("the bench gave no verdict")
    missing = [chain for chain, _, _ in chains if chain not in reported]
    if missing:
        fail(f"the bench reported no result for chains {missing}")
    short = [chain for chain, (checked, _) in reported.items() if checked < CHECKED_BITS]
    if short:
        fail(f"chains {short} had fewer than {CHECKED_BITS} bits checked")
    lost = sum(count for _, count in reported.values())
    if verdict != "SCAN SHIFT PASS" or lost:
        fail(f"{lost} bits lost")
    print(f"scan-shift: {chain_count} chains of {top} shift end to end, {sum(len(m) for _, m, _ in chains)} flops")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    # Count a crash of the check itself as a failure, with its cause
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"{type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
