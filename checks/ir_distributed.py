# ----------------------------------------------------------------------------
# ir_distributed.py : inputs and verdict of the spread-load drop
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib


def figure(report, name):
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    if name not in figures:
        sys.exit(f"ERROR {report} has no figure {name}")
    return float(figures[name])


def inputs(args):
    print(f"SLICE_MW={figure(args.slice_report, 'power_mw'):.6f}")


def judge(args):
    with open(args.limits, "rb") as handle:
        limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    with open(args.slice_limits, "rb") as handle:
        slice_limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    slice_pct = figure(args.slice_report, "ir_drop_pct")
    failed = False
    for log in args.logs:
        net = re.search(r"ir_(\w+)\.log$", log).group(1)
        text = open(log).read()
        worst = re.search(r"^Worstcase IR drop:\s+(\S+) V", text, re.M)
        if not worst or "ERROR" in text:
            print(f"{net}: no drop in {log}")
            failed = True
            continue
        top_pct = 100.0 * float(worst.group(1)) / args.volts
        verdict = "ok" if top_pct <= limit else "MISS"
        failed |= top_pct > limit
        print(f"{net}: bumps to slice pins {top_pct:.3f} % (at most {limit}) {verdict}, "
              f"with the slice's own {slice_pct:.3f} % (at most {slice_limit}) {top_pct + slice_pct:.3f} %")
        print(f"FIGURE ir_spread_{net.lower()}_pct {top_pct:.3f}")
    sys.exit(1 if failed else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for name in ("inputs", "judge"):
    command = commands.add_parser(name)
    command.add_argument("--slice-report", required=True)
    if name == "judge":
        command.add_argument("--limits", required=True)
        command.add_argument("--slice-limits", required=True)
        command.add_argument("--volts", type=float, required=True)
        command.add_argument("logs", nargs="+")
args = parser.parse_args()
{"inputs": inputs, "judge": judge}[args.command](args)
