# ----------------------------------------------------------------------------
# check_wires.py : routed top wires against the slice outlines
# ----------------------------------------------------------------------------

import re
import sys

# Pin access may reach this far into a slice from its edge
PIN_DEPTH = 0.3


def slice_size(lef_path):
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+dbe_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"no dbe_slice SIZE in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def read_def(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    return units, die, components, nets


def slice_boxes(components, units, width, height):
    boxes = {}
    pattern = r"-\s+(\S*u_slice([0-7]))\s+dbe_slice\s+.*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, index, x, y, orient in re.findall(pattern, components, re.S):
        w, h = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[int(index)] = (int(x), int(y), int(x) + w, int(y) + h)
    return boxes


def segments(statement):
    """Yields each wire piece of a net as a box, with its layer."""
    for path in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        path = path.split("+")[0]
        tokens = re.findall(r"\(\s*[^)]*\)|RECT|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                dx0, dy0, dx1, dy1 = [int(v) for v in tokens[index + 1].strip("()").split()]
                yield layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    yield layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                last = (x, y)
            index += 1


def main():
    def_path, lef_path = sys.argv[1], sys.argv[2]
    width, height = slice_size(lef_path)
    units, die, components, nets = read_def(def_path)
    boxes = slice_boxes(components, units, width, height)
    if len(boxes) != 8:
        sys.exit(f"found {len(boxes)} slices in {def_path}, expected 8")

    depth = round(PIN_DEPTH * units)
    inner = {i: (b[0] + depth, b[1] + depth, b[2] - depth, b[3] - depth) for i, b in boxes.items()}

    # Column span of a south-row slice: its own x extent widened to the
    # nearest slice edges or die edges on each side
    spans = {}
    for index in range(4, 8):
        lx, _, ux, _ = boxes[index]
        west = max([b[2] for b in boxes.values() if b[2] <= lx] + [die[0]])
        east = min([b[0] for b in boxes.values() if b[0] >= ux] + [die[2]])
        spans[index] = (west, east)

    shapes = 0
    over = []
    scan_out_of_column = []
    for statement in nets.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        south = [int(i) for i in re.findall(r"\(\s*\S*u_slice([4-7])\s+scan_(?:in|out)\S*\s*\)", statement)]
        crossed = False
        strayed = False
        for layer, box in segments(statement):
            shapes += 1
            for b in inner.values():
                if box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3]:
                    crossed = True
            for index in south:
                west, east = spans[index]
                if box[0] < west or box[2] > east:
                    strayed = True
        if crossed:
            over.append(name.group(1))
        if strayed:
            scan_out_of_column.append(name.group(1))

    print(f"wires_over_slices {'pass' if shapes and not over else 'MISS'} "
          f"{shapes} wire pieces, {len(over)} nets over a slice {' '.join(over[:3])}")
    print(f"south_scan_wires {'pass' if shapes and not scan_out_of_column else 'MISS'} "
          f"{len(scan_out_of_column)} south-row scan nets leave their column {' '.join(scan_out_of_column[:3])}")


if __name__ == "__main__":
    main()
