#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : idle against full-load standard-cell power
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

# No bytecode folder is left beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

IDLE_LIMIT = 0.15
MIN_ANNOTATED = 0.99
WINDOWS = ("load", "idle")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def fail(message):
    print(f"FIGURE idle_power_percent none ({message})", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Workload bench on the netlist
# ============================================================================
def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # The netlists stand in for the design's RTL, except the package
    package = []
    for pattern in design["files"]:
        package += [path for path in sorted(glob.glob(pattern)) if path.endswith("_pkg.sv")]
    replaced = set()
    for path in args.netlists:
        replaced |= module_names(path)
    bench_files = []
    for pattern in bench["files"]:
        for path in sorted(glob.glob(pattern)):
            if os.path.splitext(os.path.basename(path))[0] not in replaced:
                bench_files.append(path)

    cells = os.path.join(args.work, "cells.v")
    sim_cells.write_models(cells, args.netlists)
    defined = module_names(cells)
    models = [path for path in args.models if os.path.splitext(os.path.basename(path))[0] not in defined]

    with open(os.path.join(args.work, "files.f"), "w") as out:
        for folder in bench.get("inc", []):
            out.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in [cells] + models + package + args.netlists + bench_files:
            out.write(os.path.abspath(path) + "\n")
    print(f"idle_power: bench {bench['top']} on {' '.join(args.netlists)}")


def window(args):
    """Start and end of one window in ns, as the workload run printed them"""
    if not os.path.exists(args.log):
        fail(f"no workload log {args.log}")
    values = {}
    passed = False
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (-?\d+)$", line.strip())
            if match:
                values[match.group(1)] = int(match.group(2))
            passed = passed or line.strip() == "BENCH PASS"
    if not passed:
        fail(f"the workload run on the netlist did not pass, see {args.log}")
    start = values.get(f"{args.name}_start_ns")
    end = values.get(f"{args.name}_end_ns")
    if start is None or end is None or end <= start:
        fail(f"no {args.name} window in {args.log}")
    print(start, end)


# ============================================================================
# Activity of cell pins
# ============================================================================
# The simulator writes the activity of nets, and the power analysis reads it
# for cell pins only, so each pin takes the activity of its net.
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^(){}]*)\)")
ACTIVITY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\)(?: \(T\w+ \d+\))*)\)$")
HEADER = ("(SAIFVERSION", "(DIRECTION", "(TIMESCALE", "(DURATION")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_net_activity(saif, scopes):
    """Net activity under each instance path (dbe_tb/dut/u_slice0) of a SAIF file"""
    wanted = {tuple(scope.split("/")): {} for scope in scopes}
    path = []
    blocks = []
    header = []
    with open(saif) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                path.append(unescape(line.split(None, 1)[1]))
                blocks.append("instance")
            elif line == "(NET":
                blocks.append("net")
            elif line == ")":
                if blocks and blocks.pop() == "instance":
                    path.pop()
            elif line.startswith(HEADER) and not path:
                header.append(line)
            elif tuple(path) in wanted and "(T0 " in line:
                match = ACTIVITY.match(line)
                if not match:
                    fail(f"unparsed activity line in {saif}: {line}")
                wanted[tuple(path)][unescape(match.group(1))] = match.group(2)
    return header, {"/".join(key): nets for key, nets in wanted.items()}


def read_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    cells = []
    for cell, name, connections in INSTANCE.findall(text):
        if "_ASAP7_75t_" in cell:
            pairs = [(pin, unescape(net.strip())) for pin, net in CONNECTION.findall(connections)]
            cells.append((cell, unescape(name), [(pin, net) for pin, net in pairs if net and "'b" not in net]))
    return cells


def pins(args):
    header, activity = read_net_activity(args.saif, [scope for scope, _, _ in args.job])
    if len(header) != len(HEADER):
        fail(f"incomplete header in {args.saif}")
    netlists = {}
    for scope, netlist, output in args.job:
        nets = activity[scope]
        if not nets:
            fail(f"no net activity under {scope} in {args.saif}")
        if netlist not in netlists:
            netlists[netlist] = read_cells(netlist)
        cells = netlists[netlist]

        written = 0
        missing = 0
        body = []
        for _, name, connections in cells:
            entries = []
            for pin, net in connections:
                if net in nets:
                    entries.append(f"({pin} {nets[net]})")
                    written += 1
                else:
                    missing += 1
            if entries:
                body.append(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")

        parts = scope.split("/")
        with open(output, "w") as out:
            out.write("(SAIFILE\n" + "\n".join(header[:2] + ["(DIVIDER / )"] + header[2:]) + "\n")
            out.write("".join(f"(INSTANCE {escape(part)}\n" for part in parts))
            out.write("\n".join(body) + "\n")
            out.write(")\n" * (len(parts) + 1))
        with open(output + ".pins", "w") as out:
            out.write(f"{written}\n")

        share = written / max(1, written + missing)
        print(f"idle_power: {scope}: {written} cell pins with activity, {missing} without")
        if share < MIN_ANNOTATED:
            fail(f"only {100 * share:.1f}% of the cell pins of {scope} have activity")


# ============================================================================
# Result
# ============================================================================
def read_duration(saif):
    """Covered time of an activity file in ns"""
    with open(saif) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+([0-9.eE+]+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not scale:
        fail(f"no duration or time scale in {saif}")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return float(duration.group(1)) * float(scale.group(1)) * unit


def read_part(report):
    """Cell power of one part in one window, with its clock network"""
    base = report[: -len(".json")]
    for path in (report, base + ".saif.pins", report + ".annotation"):
        if not os.path.exists(path):
            fail(f"no {path}")
    with open(report) as handle:
        groups = json.load(handle)
    if any(group not in groups for group in CELL_GROUPS):
        fail(f"incomplete power report {report}")
    cells = sum(groups[group]["total"] for group in CELL_GROUPS)

    expected = int(open(base + ".saif.pins").read())
    annotation = re.search(r"^saif\s+(\d+)", open(report + ".annotation").read(), re.M)
    annotated = int(annotation.group(1)) if annotation else 0
    if annotated < MIN_ANNOTATED * expected:
        fail(f"{report}: {annotated} of {expected} pins took their activity")

    clock = 0.0
    if os.path.exists(report + ".clock"):
        with open(report + ".clock") as handle:
            clock = sum(entry["total"] for entry in json.load(handle))
    return cells, clock


def judge(args):
    length = {}
    parts = {}
    for name in WINDOWS:
        saif = os.path.join(args.dir, f"{name}.saif")
        if not os.path.exists(saif):
            fail(f"no activity file {saif}")
        length[name] = read_duration(saif)
        start, end = (float(value) for value in open(os.path.join(args.dir, f"{name}.window")).read().split())
        if abs(length[name] - (end - start)) > 2.0:
            fail(f"{saif} covers {length[name]:.0f} ns of the {name} window of {end - start:.0f} ns")
        reports = sorted(glob.glob(os.path.join(args.dir, f"{name}_*.json")))
        parts[name] = {os.path.basename(path)[len(name) + 1:-5]: read_part(path) for path in reports}
    if not parts["load"] or sorted(parts["load"]) != sorted(parts["idle"]):
        fail(f"the windows have power reports of different parts: {sorted(parts['load'])}, {sorted(parts['idle'])}")

    total = {name: sum(cells for cells, _ in parts[name].values()) for name in WINDOWS}
    clock = {name: sum(tree for _, tree in parts[name].values()) for name in WINDOWS}
    if total["load"] <= 0:
        fail("no load power")
    ratio = total["idle"] / total["load"]

    print(f"{'Part':10} {'Load mW':>10} {'Idle mW':>10}")
    for part in sorted(parts["load"]):
        print(f"{part:10} {1e3 * parts['load'][part][0]:10.3f} {1e3 * parts['idle'][part][0]:10.3f}")
    print(f"{'clock':10} {1e3 * clock['load']:10.3f} {1e3 * clock['idle']:10.3f}  (clock cells, counted in the parts)")
    print(f"FIGURE load_cell_power_mw {1e3 * total['load']:.3f}")
    print(f"FIGURE idle_cell_power_mw {1e3 * total['idle']:.3f}")
    print(f"FIGURE load_clock_network_mw {1e3 * clock['load']:.3f}")
    print(f"FIGURE idle_clock_network_mw {1e3 * clock['idle']:.3f}")
    print(f"FIGURE idle_power_percent {100 * ratio:.2f}")
    if ratio > IDLE_LIMIT:
        print(f"idle power is {100 * ratio:.2f}% of full load, above {100 * IDLE_LIMIT:.0f}%")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--work", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--models", nargs="*", default=[])

    command = commands.add_parser("window")
    command.add_argument("--log", required=True)
    command.add_argument("--name", choices=WINDOWS, required=True)

    command = commands.add_parser("pins")
    command.add_argument("--saif", required=True)
    command.add_argument("--job", nargs=3, action="append", required=True,
                         metavar=("SCOPE", "NETLIST", "OUTPUT"))

    command = commands.add_parser("judge")
    command.add_argument("--dir", required=True)

    args = parser.parse_args()
    {"prepare": prepare, "window": window, "pins": pins, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
