#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift test of every scan chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

# No bytecode folder is left beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

SHIFT_HALF_NS = 5
WALK_CYCLES = 64
CHAIN_LIMIT = 300


def read_chains(path):
    """Flop count of each scan port from the chain report of the stitch"""
    lengths = {}
    ends = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        try:
            port = int(fields[0])
            flops = int(fields[2])
            ends[port] = (fields[3], fields[5])
        except (ValueError, IndexError):
            sys.exit(f"scan_shift: unparsed line in {path}: {line}")
        lengths[port] = flops
    if not lengths:
        sys.exit(f"scan_shift: no chain in {path}")
    return lengths, ends


# ============================================================================
# Harness
# ============================================================================
def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    top = sim_cells.netlist_ports(args.netlist)
    chains = top["scan_in"][1]

    # Ports below the top's own chains belong to the slices, 40 to a slice
    expected, _ = read_chains(args.chains)
    if args.slice_netlist:
        slice_chains = sim_cells.netlist_ports(args.slice_netlist)["scan_in"][1]
        slice_lengths, _ = read_chains(args.slice_chains)
        for port in range(chains):
            if port not in expected:
                expected[port] = slice_lengths.get(port % slice_chains)
    missing = [port for port in range(chains) if expected.get(port) is None]
    extra = [port for port in expected if port >= chains]
    if missing or extra:
        sys.exit(f"scan_shift: chain report and {chains} scan ports differ at {(missing + extra)[:8]}")
    longest = max(expected.values())
    cycles = longest + 2 * WALK_CYCLES + 400

    # Walking one, walking zero, then random bits, each chain on its own phase
    generator = random.Random(args.seed)
    streams = []
    for port in range(chains):
        one = ["1" if t == port % WALK_CYCLES else "0" for t in range(WALK_CYCLES)]
        zero = ["0" if t == (5 * port) % WALK_CYCLES else "1" for t in range(WALK_CYCLES)]
        rest = [str(generator.getrandbits(1)) for _ in range(cycles - 2 * WALK_CYCLES)]
        streams.append(one + zero + rest)
    with open(os.path.join(work, "pattern.mem"), "w") as out:
        for t in range(cycles):
            out.write("".join(streams[port][t] for port in reversed(range(chains))) + "\n")
    with open(os.path.join(work, "expected.txt"), "w") as out:
        for port in range(chains):
            out.write(f"{port} {expected[port]}\n")

    connections = []
    for name, (direction, width) in top.items():
        if name in ("clk_core", "apb_pclk"):
            value = "shift_clock"
        elif name in ("rst_core_n", "apb_presetn", "scan_en"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    module = re.match(r"\s*module\s+(\w+)", open(args.netlist).readline()).group(1)

    harness = f"""\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                samples;

  {module} dut (
{("," + chr(10)).join(connections)}
  );

  always #{SHIFT_HALF_NS} shift_clock = ~shift_clock;

  // Sample and drive on the falling edge, so each bit is taken at the next rise
  initial begin
    $readmemb("{work}/pattern.mem", pattern);
    samples = $fopen("{work}/samples.txt", "w");
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clock);
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[t];
    end
    $fclose(samples);
    $display("SCAN SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as out:
        out.write(harness)

    cells = os.path.join(work, "cells.v")
    sim_cells.write_models(cells, args.netlist_files)
    with open(os.path.join(work, "files.f"), "w") as out:
        for path in [cells] + args.models + args.netlist_files + [os.path.join(work, "scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")
    print(f"scan_shift: {chains} chains, {cycles} shift cycles, longest chain {longest}")


# ============================================================================
# Result
# ============================================================================
def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(args):
    work = os.path.abspath(args.work)
    with open(os.path.join(work, "expected.txt")) as handle:
        expected = {int(port): int(length) for port, length in (line.split() for line in handle)}
    with open(os.path.join(work, "pattern.mem")) as handle:
        driven = handle.read().split()
    samples_path = os.path.join(work, "samples.txt")
    if not os.path.exists(samples_path):
        print("FIGURE scan_chains_failed all (no samples written)")
        sys.exit(1)
    with open(samples_path) as handle:
        seen = handle.read().split()
    chains = len(expected)
    if len(seen) != len(driven) or any(len(line) != chains for line in seen):
        print(f"FIGURE scan_chains_failed all ({len(seen)} of {len(driven)} samples)")
        sys.exit(1)

    inputs = ["".join(line[chains - 1 - port] for line in driven) for port in range(chains)]
    outputs = ["".join(line[chains - 1 - port] for line in seen).lower() for port in range(chains)]
    failed = []
    longest = 0
    for port in range(chains):
        length = expected[port]
        # Each SDFH flop has only QN, so an odd chain returns the complement
        want = inputs[port][: len(inputs[port]) - length]
        if length % 2:
            want = flip(want)
        if outputs[port][length:] == want:
            longest = max(longest, length)
        else:
            failed.append(port)

    # Which input each failing output carries, where only a few fail
    failures = []
    for port in failed:
        length = expected[port]
        found = "no input matches"
        sources = [port] + [other for other in range(chains) if other != port] if len(failed) <= 8 else [port]
        for source in sources:
            for delay in range(1, len(inputs[source]) - WALK_CYCLES):
                tail = outputs[port][delay:]
                head = inputs[source][: len(inputs[source]) - delay]
                if tail == head or tail == flip(head):
                    polarity = "inverted" if tail != head else "true"
                    found = f"carries the input of chain {source} after {delay} cycles, {polarity}"
                    break
            if found != "no input matches":
                break
        unknown = sum(1 for bit in outputs[port][length:] if bit not in "01")
        failures.append(f"chain {port}: expected {length} flops, {found}, {unknown} unknown bits")

    for port in range(chains):
        if expected[port] > CHAIN_LIMIT:
            failures.append(f"chain {port}: {expected[port]} flops, over the limit of {CHAIN_LIMIT}")

    for line in failures:
        print(line)
    print(f"FIGURE scan_chains_checked {chains}")
    print(f"FIGURE scan_chains_failed {len(failures)}")
    print(f"FIGURE scan_longest_chain {longest}")
    sys.exit(1 if failures else 0)


# ============================================================================
# Bad input
# ============================================================================
def swap(args):
    """Swap the scan inputs of the last flops of the first two chains"""
    _, ends = read_chains(args.chains)
    ports = sorted(ends)
    names = [ends[ports[0]][1].replace("\\", ""), ends[ports[1]][1].replace("\\", "")]
    with open(args.netlist) as handle:
        lines = handle.readlines()

    found = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"^ \w+ \\?(\S+)\s+\(", line)
        if match:
            current = match.group(1)
        if current in names and ".SI(" in line:
            found[current] = index
    if len(found) != 2:
        sys.exit(f"scan_shift: scan inputs of {names} not found in {args.netlist}")

    first, second = found[names[0]], found[names[1]]
    net_first = re.search(r"\.SI\(([^)]*)\)", lines[first]).group(1)
    net_second = re.search(r"\.SI\(([^)]*)\)", lines[second]).group(1)
    lines[first] = lines[first].replace(f".SI({net_first})", f".SI({net_second})")
    lines[second] = lines[second].replace(f".SI({net_second})", f".SI({net_first})")
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"scan_shift: scan inputs of {names[0]} and {names[1]} swapped in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--work", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--slice-netlist")
    command.add_argument("--slice-chains")
    command.add_argument("--models", nargs="*", default=[])
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("judge")
    command.add_argument("--work", required=True)

    command = commands.add_parser("swap")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        args.netlist_files = [args.netlist] + ([args.slice_netlist] if args.slice_netlist else [])
        prepare(args)
    elif args.command == "judge":
        judge(args)
    else:
        swap(args)


if __name__ == "__main__":
    main()
