# ----------------------------------------------------------------------------
# bad_wires.py : routed top with a wire over a slice
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Slice origins from the placement
origins = {int(i): (int(x), int(y)) for i, x, y in
           re.findall(r"-\s+u_slice([0-7])\s+dbe_slice\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", text)}
if len(origins) != 8:
    sys.exit(f"found {len(origins)} slices in {source}")

nets_start = text.index("\nNETS")
nets_end = text.index("\nEND NETS")
nets = text[nets_start:nets_end]

# An M7 wire across u_slice0 on the first routed net
x0, y0 = origins[0]
first = re.search(r"\+ ROUTED [^;]*", nets)
across = f"\n      NEW M7 ( {x0 + 100000} {y0 + 20000} ) ( {x0 + 100000} {y0 + 160000} ) "
nets = nets[:first.end()] + across + nets[first.end():]

# A scan wire of u_slice7 run west to column 0 in the south band
scan = re.search(r"-\s+\S+[^;]*\(\s*u_slice7\s+scan_in\S*\s*\)[^;]*\+ ROUTED [^;]*", nets)
if scan is None:
    sys.exit("no routed scan net of u_slice7")
x7, _ = origins[7]
west = f"\n      NEW M4 ( {origins[4][0] + 50000} 20000 ) ( {x7 + 50000} 20000 ) "
nets = nets[:scan.end()] + west + nets[scan.end():]

open(target, "w").write(text[:nets_start] + nets + text[nets_end:])
print(f"wrote {target} with a wire across u_slice0 and a scan wire of u_slice7 over column 0")
