#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_compare.py : engine Liberty against flat timing, port by port
# ----------------------------------------------------------------------------
"""Usage: handoff_compare.py RESULTS CORNER...

Reads RESULTS/flat_CORNER.ports and RESULTS/liberty_CORNER.ports, appends
one line a corner to RESULTS/handoff_timing.txt and exits 1 on a port that
misses its budget on the Liberty view, or whose slack there differs from
flat timing by more than the tolerance.
"""

import pathlib
import sys

# The view may read a port up to this much better than flat timing, beyond
# the shift of its clock port's driver below.
OPTIMISM_PS = 5.0


def load(path):
    clocks, drivers, ports = {}, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "clock":
            clocks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields and fields[0] == "driver":
            drivers[fields[1]] = float(fields[2])
        elif fields and fields[0] == "port":
            ports[fields[1]] = (fields[2], fields[3], fields[4])
    return clocks, drivers, ports


def clock_of(port):
    return "apb_pclk" if port.startswith("apb_") else "clk_core"


def compare(results, corner):
    flat_clocks, flat_drivers, flat = load(results / f"flat_{corner}.ports")
    _, view_drivers, liberty = load(results / f"liberty_{corner}.ports")
    failures = []
    if not flat or set(flat) != set(liberty):
        failures.append(f"port lists differ: {len(flat)} flat, {len(liberty)} on the view")

    # The clock port's driver sees the routed net in flat timing and the
    # view's lumped pin capacitance on the view, so the view's launch edge
    # moves by the difference of the two drivers' delays, measured in each
    # session. The view cannot give the credit for the clock path that a
    # port's register shares with the budget's reference register either, so
    # it may read worse by up to that register's late less early arrival.
    shifts = {}
    for clock in flat_clocks:
        if clock not in flat_drivers or clock not in view_drivers:
            failures.append(f"no driver arrival of {clock}")
            shifts[clock] = 0.0
        else:
            shifts[clock] = view_drivers[clock] - flat_drivers[clock]
    worst = {"setup": None, "hold": None}
    misses, spread = [], []
    for port in sorted(set(flat) & set(liberty)):
        early, late = flat_clocks[clock_of(port)]
        shift = shifts[clock_of(port)]
        pessimism = late - early + max(shift, 0.0) + OPTIMISM_PS
        optimism = max(-shift, 0.0) + OPTIMISM_PS
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = liberty[port][index], flat[port][index]
            if (ours == "-") != (theirs == "-"):
                failures.append(f"{port} {check}: {ours} on the view, {theirs} flat")
                continue
            if ours == "-":
                continue
            ours, theirs = float(ours), float(theirs)
            if worst[check] is None or ours < worst[check][0]:
                worst[check] = (ours, port)
            if ours < 0:
                misses.append(f"{port} {check} {ours:.2f} ps")
            difference = ours - theirs
            spread.append(difference)
            if difference > optimism or difference < -pessimism:
                failures.append(f"{port} {check}: {ours:.2f} ps on the view, {theirs:.2f} ps flat")

    if misses:
        failures.append(f"{len(misses)} budget misses on the view: {', '.join(misses[:5])}")
    row = f"{corner:<6} {len(liberty):>5}"
    for check in ("setup", "hold"):
        row += f"  {worst[check][0]:>9.2f}" if worst[check] else f"  {'-':>9}"
    if spread:
        row += f"  {min(spread):>8.2f}  {max(spread):>8.2f}"
    else:
        row += f"  {'-':>8}  {'-':>8}"
    row += f"  {len(misses):>6}  {'FAIL' if failures else 'PASS'}"
    row += "".join(f"  {clock} driver {shift:+.2f}" for clock, shift in sorted(shifts.items()))
    return row, failures


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    results = pathlib.Path(sys.argv[1])
    lines = ["Engine Liberty against flat timing, slack in ps",
             "corner ports  setup ps   hold ps  view-flat min      max  misses  result"]
    failed = False
    for corner in sys.argv[2:]:
        try:
            row, failures = compare(results, corner)
        except (OSError, ValueError, KeyError) as error:
            row, failures = f"{corner:<6} no figures", [str(error)]
        lines.append(row)
        lines.extend(f"       {corner}: {failure}" for failure in failures[:20])
        if len(failures) > 20:
            lines.append(f"       {corner}: {len(failures) - 20} more")
        failed = failed or bool(failures)
    (results / "handoff_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
