#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_plant.py : damaged copies of the views for the read-back cases
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb

from views_gds_check import read_layer_map, read_lef

# added to every clock-to-output and combinational delay of the late model
LATE_PS = 100.0


def linked_copy(views, out, levels):
    """A case folder whose files link to the good views."""
    for level in levels:
        os.makedirs(os.path.join(out, level), exist_ok=True)
        for name in os.listdir(os.path.join(views, level)):
            os.symlink(os.path.abspath(os.path.join(views, level, name)), os.path.join(out, level, name))


def replace(path, text):
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


def truncate(path):
    with open(path) as handle:
        text = handle.read()
    replace(path, text[: len(text) // 2])


def late_model(path):
    """Every value of the cell_rise and cell_fall tables, LATE_PS later."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    in_delay = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(r"\s*cell_(rise|fall)\(", line):
            in_delay = True
        elif in_delay and "values(" in line:
            lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + LATE_PS:.5f}", line)
            in_delay = False
            changed += 1
    if not changed:
        sys.exit(f"views_plant: no delay table in {path}")
    replace(path, "\n".join(lines))
    return changed


def drop_pin(gds, lef, layer_map, out):
    """The first LEF pin's shapes and label removed from the top cell."""
    macro, origin, _, pins = read_lef(lef)
    mapping = read_layer_map(layer_map)
    pin = sorted(name for name, rects in pins.items() if len(rects) == 1)[0]
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(macro)
    removed = 0
    for layer, (x1, y1, x2, y2) in pins[pin]:
        box = kdb.DBox(x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]).to_itype(layout.dbu)
        for purpose in (f"{layer}.PIN", f"{layer}.LABEL"):
            index = layout.find_layer(kdb.LayerInfo(*mapping[purpose]))
            shapes = [shape for shape in cell.shapes(index).each_overlapping(box.enlarged(1, 1))]
            for shape in shapes:
                cell.shapes(index).erase(shape)
                removed += 1
    if not removed:
        sys.exit(f"views_plant: no shape of pin {pin} in {gds}")
    os.remove(out)
    layout.write(out)
    return pin, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    case = os.path.join(arguments.out, "truncated_lef")
    linked_copy(arguments.views, case, ("lsu_part", "lsu_top"))
    truncate(os.path.join(case, "lsu_top", "lsu_top.lef"))
    print("views_plant: truncated_lef, lsu_top.lef cut in half")

    case = os.path.join(arguments.out, "truncated_lib")
    linked_copy(arguments.views, case, ("lsu_part", "lsu_top"))
    truncate(os.path.join(case, "lsu_part", "lsu_part_fast.lib"))
    print("views_plant: truncated_lib, lsu_part_fast.lib cut in half")

    case = os.path.join(arguments.out, "late_model")
    linked_copy(arguments.views, case, ("lsu_top",))
    tables = late_model(os.path.join(case, "lsu_top", "lsu_top_slow.lib"))
    print(f"views_plant: late_model, {tables} delay tables of lsu_top_slow.lib {LATE_PS} ps later")

    case = os.path.join(arguments.out, "missing_pin")
    linked_copy(arguments.views, case, ("lsu_part",))
    pin, removed = drop_pin(os.path.join(arguments.views, "lsu_part", "lsu_part.gds"),
                            os.path.join(arguments.views, "lsu_part", "lsu_part.lef"), arguments.layer_map,
                            os.path.join(case, "lsu_part", "lsu_part.gds"))
    print(f"views_plant: missing_pin, {removed} shapes of pin {pin} removed from lsu_part.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
