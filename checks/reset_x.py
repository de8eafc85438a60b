#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : control outputs known after reset from an unknown start
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# No bytecode folder is left beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

CHECK_CYCLES = 500

APB_OUTPUTS = ("apb_pready", "apb_pslverr")
READY_INPUTS = ("egr_ready", "ddn_ready", "ntf_ready")


def control_outputs(ports):
    """Every output but the data and metadata buses and the scan outputs"""
    return [name for name, (direction, _) in ports.items()
            if direction == "output" and not name.endswith(("data", "_meta")) and name != "scan_out"]


# ============================================================================
# Harness
# ============================================================================
def reset_lengths(package):
    """Minimum reset lengths in cycles of each domain, from the shared package"""
    text = open(package).read()
    lengths = {}
    for name in ("CORE_RESET_CYCLES", "APB_RESET_CYCLES"):
        match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
        if not match:
            sys.exit(f"reset_x: no {name} in {package}")
        lengths[name] = int(match.group(1))
    return lengths["CORE_RESET_CYCLES"], lengths["APB_RESET_CYCLES"]


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    with open(args.design) as handle:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    core_reset, apb_reset = reset_lengths(args.package)
    ports = sim_cells.netlist_ports(args.ports)
    module = re.match(r"\s*module\s+(\w+)", open(args.ports).readline()).group(1)
    watched = control_outputs(ports)
    if not watched:
        sys.exit(f"reset_x: no control output in {args.ports}")

    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("clk_core", "apb_pclk", "rst_core_n", "apb_presetn"):
            value = name
        elif direction == "input":
            value = "'1" if name in READY_INPUTS else "'0"
        elif name in watched:
            declarations.append(f"  wire [{width - 1}:0] {name};")
            value = name
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    with open(os.path.join(work, "watched.txt"), "w") as out:
        for name in watched:
            domain = "apb" if name in APB_OUTPUTS else "core"
            out.write(f"{name} {ports[name][1]} {domain}\n")

    apb = "apb_pclk" in ports
    if "clk_core" not in periods or (apb and "apb_pclk" not in periods):
        sys.exit(f"reset_x: {args.design} lacks a clock period")
    apb_lines = ""
    if apb:
        apb_lines = f"""
  logic apb_pclk    = 1'b0;
  logic apb_presetn = 1'b0;

  always #{periods.get("apb_pclk", 0) / 2:.4f} apb_pclk = ~apb_pclk;

  initial begin
    repeat ({apb_reset}) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end
"""
    reset_flags = "rst_core_n, apb_presetn" if apb else "rst_core_n, 1'b1"
    sample = ", ".join(watched)

    harness = f"""\
`timescale 1ns/1ps

module reset_x_tb;

  logic clk_core   = 1'b0;
  logic rst_core_n = 1'b0;
{apb_lines}
{chr(10).join(declarations)}

  int samples;

  {module} dut (
{("," + chr(10)).join(connections)}
  );

  always #{periods["clk_core"] / 2:.4f} clk_core = ~clk_core;

  // Both resets are asserted from time zero and released at their minimum length
  initial begin
    samples = $fopen("{work}/samples.txt", "w");
    repeat ({core_reset}) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat ({CHECK_CYCLES}) begin
      @(negedge clk_core);
      $fdisplay(samples, "%b%b %b", {reset_flags}, {{{sample}}});
    end
    $fclose(samples);
    $display("RESET X DONE %0d cycles", {CHECK_CYCLES});
    $finish;
  end

endmodule
"""
    with open(os.path.join(work, "reset_x_tb.sv"), "w") as out:
        out.write(harness)

    files = list(args.models)
    if args.netlists:
        cells = os.path.join(work, "cells.v")
        sim_cells.write_models(cells, args.netlists)
        files = [cells] + files + args.netlists
    files += args.rtl
    with open(os.path.join(work, "files.f"), "w") as out:
        for path in files + [os.path.join(work, "reset_x_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")
    print(f"reset_x: {len(watched)} control outputs of {module}, {CHECK_CYCLES} cycles after reset")


# ============================================================================
# Result
# ============================================================================
def judge(args):
    work = os.path.abspath(args.work)
    watched = []
    with open(os.path.join(work, "watched.txt")) as handle:
        for line in handle:
            name, width, domain = line.split()
            watched.append((name, int(width), domain))
    total = sum(width for _, width, _ in watched)

    samples_path = os.path.join(work, "samples.txt")
    lines = open(samples_path).read().splitlines() if os.path.exists(samples_path) else []
    figure = f"reset_x_{args.label}"
    if len(lines) != CHECK_CYCLES:
        print(f"FIGURE {figure}_unknown_outputs all ({len(lines)} of {CHECK_CYCLES} samples)")
        sys.exit(1)

    unknown = {}
    for cycle, line in enumerate(lines):
        try:
            flags, bits = line.split()
        except ValueError:
            sys.exit(f"reset_x: unparsed sample {line}")
        if len(bits) != total:
            sys.exit(f"reset_x: sample of {len(bits)} bits, expected {total}")
        position = 0
        for name, width, domain in watched:
            value = bits[position:position + width].lower()
            position += width
            released = flags[1] == "1" if domain == "apb" else flags[0] == "1"
            if released and any(bit not in "01" for bit in value):
                first, count = unknown.get(name, (cycle, 0))
                unknown[name] = (first, count + 1)

    for name, (first, count) in sorted(unknown.items()):
        print(f"{name}: unknown in {count} of {CHECK_CYCLES} cycles, first {first} cycles after reset")
    print(f"FIGURE {figure}_outputs_checked {len(watched)}")
    print(f"FIGURE {figure}_unknown_outputs {len(unknown)}")
    sys.exit(1 if unknown else 0)


# ============================================================================
# Bad input
# ============================================================================
def unreset(args):
    """Feed one register its own output, so that no reset reaches it"""
    with open(args.netlist) as handle:
        lines = handle.readlines()
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"^ \w+ \\?{re.escape(args.register)}(\$\S*)?\s+\(", line):
            start = index
            break
    if start is None:
        sys.exit(f"reset_x: register {args.register} not found in {args.netlist}")

    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    body = "".join(lines[start:end + 1])
    output = re.search(r"\.QN\(([^)]*)\)", body)
    data = re.search(r"\.D\(([^)]*)\)", body)
    if not output or not data:
        sys.exit(f"reset_x: {args.register} has no D and QN pins")
    body = body.replace(data.group(0), f".D({output.group(1)})")
    lines[start:end + 1] = [body]
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"reset_x: {args.register} takes its own output in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--work", required=True)
    command.add_argument("--ports", required=True, help="netlist whose top gives the ports")
    command.add_argument("--design", required=True)
    command.add_argument("--package", required=True)
    command.add_argument("--netlists", nargs="*", default=[])
    command.add_argument("--rtl", nargs="*", default=[])
    command.add_argument("--models", nargs="*", default=[])

    command = commands.add_parser("judge")
    command.add_argument("--work", required=True)
    command.add_argument("--label", default="netlist")

    command = commands.add_parser("unreset")
    command.add_argument("--netlist", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--output", required=True)

    args = parser.parse_args()
    {"prepare": prepare, "judge": judge, "unreset": unreset}[args.command](args)


if __name__ == "__main__":
    main()
