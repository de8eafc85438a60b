#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_scale_arc.py : copy of a Liberty view with one arc scaled
# ----------------------------------------------------------------------------
"""Usage: handoff_scale_arc.py IN OUT PIN TIMING_TYPE FACTOR

Scales every table of the first timing group of TIMING_TYPE on PIN.
"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, pin, kind, factor = sys.argv[1:4] + [sys.argv[4], float(sys.argv[5])]
    lines = open(source).read().split("\n")
    current, inside, done, scaled = None, False, False, 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            current = match.group(1)
        if current == pin and not done and re.match(rf"\s*timing_type : {kind};", line):
            inside = True
        elif inside and re.match(r"\s*timing_type :", line):
            inside, done = False, True
        if inside and re.match(r'\s*(values\()?"[-0-9.,]+"', line):
            lines[index] = re.sub(r"-?[0-9]+\.?[0-9]*(?=[,\"])",
                                  lambda number: f"{float(number.group(0)) * factor:.2f}", line)
            scaled += 1
        if inside and re.match(r"\s*}\s*$", line) and lines[index + 1].strip() == "}":
            inside, done = False, True
    if scaled == 0:
        sys.exit(f"no {kind} arc on {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"{scaled} table rows of {pin} {kind} scaled by {factor}")


if __name__ == "__main__":
    main()
