#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# kit_cells.py : ASAP7 cell models for Icarus simulation
# ------------------------------------------------------------------------------
"""Write the ASAP7 behavioural models of the cells that some Verilog files use
into one file for Icarus.

usage: kit_cells.py OUT.v FILE.v [FILE.v ...] [--cell NAME ...] [--flop-delay | --blackbox | --two-state]

Cells are found in the given files as instantiated masters ending in
_ASAP7_75t_R, _L or _SL, and --cell adds more. Models are read from the asap7sc7p5t_*.v files and
empty.v (tap, fill and decap cells) in
$FLOW_HOME/platforms/asap7/verilog/stdcell/, and the LVT and SLVT cells take
the RVT model. --flop-delay gives flip-flop and latch outputs a delay of
10 ps and leaves every other cell at zero delay. --blackbox writes only the
ports of each cell, marked as a black box for Yosys. --two-state is for
Verilator, which takes no UDP tables: each state table of a flip-flop or
latch becomes a small clocked process and its timing-check twin a constant 0,
while the cell's own gates stay as the kit wrote them. Exits with 1 when a
cell has no model there.
"""

import os
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+[\\\w]", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
STATE_TABLE = re.compile(r"^(\s*)(altos_\w+)\s*\(([^;]*)\)\s*;", re.M)

# two-state stand-ins for the kit's state tables
STATE_MODULES = """\
module kit_dff (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule

// Reset wins over set, as in altos_dff_sr_0. Set and reset act as levels,
// so a set still held when reset falls takes effect at once.
module kit_dff_sr (output reg q, input clk, input d, input s, input r);
  reg clk_last = 1'b0;
  always @(clk or s or r) begin
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else if (clk && !clk_last) q <= d;
    clk_last = clk;
  end
endmodule

module kit_latch (output reg q, input clk, input d);
  always_latch begin
    if (clk) q = d;
  end
endmodule
"""


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit_cells: FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        sys.exit(f"kit_cells: no cell models in {folder}")
    return folder


def read_kit(folder):
    modules, primitives = {}, {}
    for path in [*sorted(folder.glob("asap7sc7p5t_*.v")), folder / "empty.v"]:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match[1], match[0])
        for match in MODULE.finditer(text):
            modules.setdefault(match[1], match[0])
    return modules, primitives


# Icarus rejects the kit's edge-sensitive ifnone paths and does not drive the
# timing checks' delayed nets. The run-time copy therefore drops every specify
# block and ties each delayed net to its pin, which gives zero-delay models.
def adapt(text, name, flop_delay):
    body = SPECIFY.sub("", text)
    body = re.sub(r"^module\s+\w+", f"module {name}", body, count=1)
    pins = sorted(set(DELAYED.findall(body)))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
    body = body.replace("endmodule", ties + "endmodule", 1) if ties else body

    # A gate-level netlist has zero-delay clock buffers, so a flip-flop
    # clocked a few delta cycles late would take its neighbour's new value.
    # A small clock-to-output delay on storage cells keeps the shift order.
    # Clock gates keep zero delay, because their output is a clock.
    if flop_delay and re.search(r"\baltos_(dff|latch)", body) and not name.startswith("ICG"):
        body = re.sub(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #(0.01) (\2,", body, flags=re.M)
    return body


def two_state(text, name):
    def swap(match):
        indent, table, pins = match[1], match[2], [pin.strip() for pin in match[3].split(",")]
        if table.endswith("_err"):
            return f"{indent}assign {pins[0]} = 1'b0;"
        if table == "altos_dff":
            return f"{indent}kit_dff state ({pins[0]}, {pins[2]}, {pins[3]});"
        if table == "altos_dff_sr_0":
            return f"{indent}kit_dff_sr state ({pins[0]}, {pins[2]}, {pins[3]}, {pins[4]}, {pins[5]});"
        if table == "altos_latch":
            return f"{indent}kit_latch state ({pins[0]}, {pins[2]}, {pins[3]});"
        raise SystemExit(f"kit_cells: no two-state form of {table} in {name}")
    return STATE_TABLE.sub(swap, text)


def blackbox(text, name):
    header = re.match(r"module\s+\w+\s*(\([^)]*\))\s*;", text)
    ports = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text, re.M)
    return "(* blackbox *)\n" + f"module {name} {header[1]};\n" + "\n".join(ports) + "\nendmodule\n"


def main(argv):
    if "-h" in argv or "--help" in argv or len(argv) < 2:
        print(__doc__)
        return 0 if argv else 2
    output, rest = Path(argv[0]), argv[1:]
    cells, flop_delay, stubs, plain = set(), False, False, False
    while rest:
        item = rest.pop(0)
        if item == "--flop-delay":
            flop_delay = True
            continue
        if item == "--blackbox":
            stubs = True
            continue
        if item == "--two-state":
            plain = True
            continue
        if item == "--cell":
            cells.add(rest.pop(0))
            continue
        path = Path(item)
        if not path.is_file():
            print(f"kit_cells: missing file {path}", file=sys.stderr)
            return 1
        cells |= set(INSTANCE.findall(path.read_text()))

    modules, primitives = read_kit(kit_folder())

    # models per cell, other thresholds taken from the RVT model
    parts, missing = [], []
    for cell in sorted(cells):
        match = SUFFIX.fullmatch(cell)
        base = f"{match[1]}_ASAP7_75t_R" if match else cell
        if base not in modules:
            missing.append(cell)
            continue
        if stubs:
            parts.append(blackbox(modules[base], cell))
        elif plain:
            parts.append(two_state(adapt(modules[base], cell, False), cell))
        else:
            parts.append(adapt(modules[base], cell, flop_delay))
    if missing:
        print("kit_cells: no model for " + " ".join(missing), file=sys.stderr)
        return 1

    used = [] if stubs else [name for name in primitives if any(re.search(rf"\b{name}\b", part) for part in parts)]
    header = "// Generated by scripts/kit_cells.py from the ASAP7 cell models. Do not edit.\n`timescale 1ns/10ps\n"
    if plain:
        header += STATE_MODULES
    output.write_text(header + "\n".join(primitives[name] for name in used) + "\n" + "\n".join(parts) + "\n")
    print(f"kit_cells: {len(parts)} cells, {len(used)} primitives in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
