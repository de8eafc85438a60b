#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_fit.py : per-layer R and C fitted to extraction
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import statistics
import sys
from collections import namedtuple

# A layer or via layer with less than this share of the routed length or of
# the vias keeps the first estimate, because too few nets pin it down.
MIN_SHARE = 0.01

Net = namedtuple("Net", "level use lengths counts capacitance resistance")
Fit = namedtuple("Fit", "nets resistance capacitance fitted_r fitted_c shares signal clock c_error r_error")


def fail(message):
    print(f"rc_fit: ERROR: {message}")
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================
def read_estimate(path):
    wires, vias = {}, {}
    pattern = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?",
                         re.MULTILINE)
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing {path}")
    for kind, name, resistance, capacitance in pattern.findall(text):
        if kind == "layer":
            wires[name] = (float(resistance) * 1000.0, float(capacitance))
        else:
            vias[name] = float(resistance) * 1000.0
    if not wires:
        fail(f"no set_layer_rc line in {path}")
    return wires, vias


def read_nets(level, path, layers, cuts):
    nets = []
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                try:
                    nets.append(Net(level, row["use"],
                                    {name: float(row[name]) for name in layers},
                                    {name: float(row[name]) for name in cuts},
                                    float(row["c_ff"]), float(row["r_ohm"])))
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: unreadable row for net {row.get('net')}")
    except OSError:
        fail(f"missing {path}")
    nets = [net for net in nets if sum(net.lengths.values()) > 0.0]
    if not nets:
        fail(f"no routed net in {path}")
    return nets


# ============================================================================
# Least squares
# ============================================================================
def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                for j in range(column, size + 1):
                    rows[i][j] -= factor * rows[column][j]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def least_squares(samples, names, estimate, fixed):
    """Fit target = sum(coefficient * amount) over the names not fixed. A
    coefficient that comes out at zero or below takes its estimate, and the
    fit runs again without it."""
    fixed = {name: estimate[name] for name in fixed}
    while True:
        free = [name for name in names if name not in fixed]
        if not free:
            return fixed, set()
        size = len(free)
        normal = [[0.0] * size for _ in range(size)]
        right = [0.0] * size
        for amounts, target in samples:
            rest = target - sum(value * amounts.get(name, 0.0) for name, value in fixed.items())
            values = [amounts.get(name, 0.0) for name in free]
            for i in range(size):
                if values[i] == 0.0:
                    continue
                right[i] += values[i] * rest
                for j in range(size):
                    normal[i][j] += values[i] * values[j]
        result = solve(normal, right)
        if result is None:
            fail("the fit is singular: " + " ".join(free))
        negative = [name for name, value in zip(free, result) if value <= 0.0]
        if not negative:
            return fixed | dict(zip(free, result)), set(free)
        for name in negative:
            fixed[name] = estimate[name]


def fit(nets, layers, cuts, wires, vias):
    lengths = {name: sum(net.lengths[name] for net in nets) for name in layers}
    counts = {name: sum(net.counts[name] for net in nets) for name in cuts}
    all_length = sum(lengths.values())
    all_count = sum(counts.values()) or 1.0
    shares = {name: lengths[name] / all_length for name in layers} | \
             {name: counts[name] / all_count for name in cuts}
    sparse = [name for name in layers + cuts if shares[name] < MIN_SHARE]

    estimate = {name: wires[name][1] for name in layers}
    capacitance, fitted_c = least_squares([(net.lengths, net.capacitance) for net in nets],
                                          layers, estimate, [name for name in sparse if name in layers])
    estimate = {name: wires[name][0] for name in layers} | vias
    resistance, fitted_r = least_squares([(net.lengths | net.counts, net.resistance) for net in nets],
                                         layers + cuts, estimate, sparse)

    # Mean over the routed length, for the estimates before routing
    def mean(use):
        chosen = [net for net in nets if net.use == use] or nets
        total = {name: sum(net.lengths[name] for net in chosen) for name in layers}
        length = sum(total.values())
        return (sum(resistance[name] * total[name] for name in layers) / length,
                sum(capacitance[name] * total[name] for name in layers) / length)

    def error(model, target):
        return statistics.median(abs(model(net) - target(net)) / target(net) for net in nets if target(net) > 0.0)

    c_error = error(lambda net: sum(capacitance[name] * net.lengths[name] for name in layers),
                    lambda net: net.capacitance)
    r_error = error(lambda net: sum(resistance[name] * net.lengths[name] for name in layers) +
                                sum(resistance[name] * net.counts[name] for name in cuts),
                    lambda net: net.resistance)
    return Fit(len(nets), resistance, capacitance, fitted_r, fitted_c, shares, mean("SIGNAL"), mean("CLOCK"),
               c_error, r_error)


# ============================================================================
# Outputs
# ============================================================================
def state(result, name, layers):
    kept = [quantity for quantity, fitted in (("R", result.fitted_r), ("C", result.fitted_c))
            if name not in fitted and (quantity == "R" or name in layers)]
    return "fit" if not kept else " and ".join(kept) + " estimated"


def commands(result, layers, cuts, indent):
    lines = []
    for name in layers:
        note = "" if state(result, name, layers) == "fit" else f"  ;# {state(result, name, layers)}"
        lines.append(f"{indent}set_layer_rc -layer {name:<3} -resistance {result.resistance[name] / 1000.0:.4e} "
                     f"-capacitance {result.capacitance[name]:.4e}{note}")
    for name in cuts:
        note = "" if state(result, name, layers) == "fit" else f"  ;# {state(result, name, layers)}"
        lines.append(f"{indent}set_layer_rc -via   {name:<3} -resistance {result.resistance[name] / 1000.0:.4e}{note}")
    for use, (resistance, capacitance) in (("signal", result.signal), ("clock", result.clock)):
        lines.append(f"{indent}set_wire_rc -{use:<6} -resistance {resistance / 1000.0:.4e} -capacitance {capacitance:.4e}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("tables", nargs="+", metavar="LEVEL=TABLE")
    arguments = parser.parse_args()

    wires, vias = read_estimate(arguments.estimate)
    layers, cuts = list(wires), list(vias)
    tables = []
    for argument in arguments.tables:
        level, _, path = argument.partition("=")
        if not level or not path:
            fail(f"'{argument}' is no LEVEL=TABLE")
        tables.append((level, path))

    results = {}
    for level, path in tables:
        results[level] = fit(read_nets(level, path, layers, cuts), layers, cuts, wires, vias)

    # Generated file
    rule = "# " + "-" * 76
    lines = [rule, "# layer_rc_fit.tcl : layer RC generated by checks/rc_fit.py", rule,
             "# Fitted to OpenRCX extraction of the routed nets in"]
    lines += [f"#   {path}" for _, path in tables]
    lines += ["# A value marked 'estimated' belongs to a layer that carries too little of",
              "# the level's routing to be fitted, and keeps the first estimate.",
              "# kohm/um and fF/um for wires, kohm per cut for vias",
              "#",
              "# Each level has a table of its own, because coupling and the layer mix",
              "# differ between the dense partition and the channels of the top. The wire",
              "# RC of estimates before routing is the mean of the layers, weighted by the",
              "# level's routed length.",
              "",
              "switch -- $::level {"]
    for level, result in results.items():
        lines += [f"  {level} {{"] + commands(result, layers, cuts, "    ") + ["  }"]
    lines += ["  default {", f'    error "layer_rc_fit.tcl: no fit for level $::level"', "  }", "}"]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    # Report
    lines = []
    for level, result in results.items():
        lines += [f"{level}: {result.nets} nets",
                  f"{'layer':<6} {'share':>7} {'R est':>9} {'R fit':>9} {'C est':>8} {'C fit':>8}  state",
                  f"{'':<6} {'':>7} {'ohm':>9} {'ohm':>9} {'fF/um':>8} {'fF/um':>8}"]
        for name in layers:
            lines.append(f"{name:<6} {result.shares[name]:7.1%} {wires[name][0]:9.2f} "
                         f"{result.resistance[name]:9.2f} {wires[name][1]:8.4f} {result.capacitance[name]:8.4f}  "
                         f"{state(result, name, layers)}")
        for name in cuts:
            lines.append(f"{name:<6} {result.shares[name]:7.1%} {vias[name]:9.2f} "
                         f"{result.resistance[name]:9.2f} {'':>8} {'':>8}  {state(result, name, layers)}")
        lines += [f"signal wire          {result.signal[0]:.2f} ohm/um {result.signal[1]:.4f} fF/um",
                  f"clock wire           {result.clock[0]:.2f} ohm/um {result.clock[1]:.4f} fF/um",
                  f"net C error median   {result.c_error:.1%}",
                  f"net R error median   {result.r_error:.1%}",
                  ""]
    lines.append(f"written {arguments.output}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
