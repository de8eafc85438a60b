# ----------------------------------------------------------------------------
# sim_cells.py : kit cell models for the netlists that a run reads
# ----------------------------------------------------------------------------

import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+\s*$.*?^`endif\s*$", re.S | re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def netlist_ports(path):
    """Direction and width of each port of the first module of a netlist"""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports[name] = (direction, width)
            elif ports and line.strip().startswith(("wire", "endmodule")):
                break
    if not ports:
        sys.exit(f"no port declarations found in {path}")
    return ports


def read_models():
    modules = {}
    primitives = {}
    for name in MODEL_FILES:
        path = os.path.join(MODEL_DIR, name)
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(0).split()[1], match.group(0))
    return modules, primitives


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = CELL.search(line)
                if match and line.startswith(" ") and not line.lstrip().startswith("."):
                    cells.add((match.group(1), match.group(2)))
    return cells


def write_models(output, netlists):
    modules, primitives = read_models()
    cells = used_cells(netlists)
    if not cells:
        sys.exit(f"sim_cells: no kit cell found in {' '.join(netlists)}")

    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in cells if base not in modules)
    if missing:
        sys.exit(f"sim_cells: no model for {' '.join(missing)}")

    # The primitives are marked as cells too, because the simulator otherwise
    # folds some gates into their neighbours and writes no activity for the
    # nets between them.
    with open(output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")

        # The kit models its RVT cells only, and the LVT and SLVT cells of the
        # same name have the same function. Storage cells get a clock-to-output
        # delay of 10 ps. Every other cell is zero delay, so a flop output that
        # changed in the same time step as the clock could reach a flop whose
        # clock comes later through a gate and be taken one cycle early.
        for base, vt in sorted(cells):
            name = f"{base}_ASAP7_75t_{vt}"
            text = modules[base].replace(f"{base}_ASAP7_75t_R", name, 1)
            text = STORAGE_OUTPUT.sub(r"\1buf #(0.01) (\2, \3);", text)
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return len(cells)

