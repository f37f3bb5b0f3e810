#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_gds_check.py : hand-off GDS against its LEF abstract
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb

# LEF coordinates and the GDS grid may differ by one grid step
TOLERANCE_UM = 0.0005


class Failure(Exception):
    pass


def read_lef(path):
    """The macro's name, origin, size and pin rectangles by layer."""
    macro = None
    origin = (0.0, 0.0)
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if in_obs:
                if keyword == "END" and len(words) == 1:
                    in_obs = False
                continue
            if in_port:
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pins[pin].append((layer, values))
                elif keyword == "END":
                    in_port = False
                elif keyword not in ("CLASS",):
                    raise Failure(f"{path}:{number}: unparsed port line: {raw.strip()}")
                continue
            if keyword == "MACRO":
                if macro is not None:
                    raise Failure(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and macro and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = []
            elif keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and len(words) > 1 and words[1] in (macro, "LIBRARY", "UNITS"):
                continue
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                             "CLASS", "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE"):
                continue
            else:
                raise Failure(f"{path}:{number}: unparsed line: {raw.strip()}")
    if macro is None or size is None:
        raise Failure(f"{path}: no macro with a size")
    if pin is not None or in_port:
        raise Failure(f"{path}: ends inside pin {pin}")
    empty = [name for name, rects in pins.items() if not rects]
    if empty:
        raise Failure(f"{path}: pins without a shape: {' '.join(empty[:5])}")
    return macro, origin, size, pins


def read_layer_map(path):
    """LEF layer and purpose to GDS layer and datatype, from the platform's layer map."""
    with open(path) as handle:
        text = handle.read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        raise Failure(f"{path}: no layer map found")
    return mapping


def overlapping(layout, cell, layer_datatype, box):
    """The top cell's own shapes on that layer that overlap the box."""
    index = layout.find_layer(kdb.LayerInfo(*layer_datatype))
    region = kdb.Region()
    if index is None:
        return region
    for shape in cell.shapes(index).each_overlapping(box):
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            region.insert(shape.polygon)
    return region


def labels(layout, cell, layer_datatype):
    """Text of the top cell's own labels on that layer, with their positions."""
    index = layout.find_layer(kdb.LayerInfo(*layer_datatype))
    found = {}
    if index is None:
        return found
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.setdefault(shape.text_string, []).append(shape.text_pos)
    return found


def check(gds, lef, layer_map, instances):
    macro, origin, size, pins = read_lef(lef)
    mapping = read_layer_map(layer_map)

    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(macro)
    if cell is None:
        raise Failure(f"{gds}: no cell {macro}")
    tops = [top.name for top in layout.top_cells()]
    if macro not in tops:
        raise Failure(f"{gds}: {macro} is not a top cell (top cells: {' '.join(tops)})")
    problems = []

    # Outline
    box = cell.dbbox()
    expected = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(found, expected)):
        problems.append(f"bounding box {found} against the LEF's {expected}")
    print(f"VIEWS GDS: {macro} bounding box {box}, LEF size {size[0]} by {size[1]}")

    # Pins, by metal and pin purpose, and by label
    label_cache = {}
    shapes = 0
    for pin, rects in sorted(pins.items()):
        named = False
        for layer, (x1, y1, x2, y2) in rects:
            if f"{layer}.PIN" not in mapping:
                raise Failure(f"{layer_map}: no GDS layer for {layer}.PIN")
            target = kdb.DBox(x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]).to_itype(layout.dbu)
            # The pin shape is written on the pin purpose alone. The wire on
            # the drawing layer need not cover it, and an unread input has none.
            pin_shape = overlapping(layout, cell, mapping[f"{layer}.PIN"], target)
            if not (kdb.Region(target) - pin_shape).is_empty():
                problems.append(f"pin {pin}: {layer}.PIN {mapping[f'{layer}.PIN']} does not cover {x1} {y1} {x2} {y2}")
            shapes += 1
            label_layer = f"{layer}.LABEL"
            if label_layer in mapping:
                if label_layer not in label_cache:
                    label_cache[label_layer] = labels(layout, cell, mapping[label_layer])
                for position in label_cache[label_layer].get(pin, []):
                    if target.enlarged(1, 1).contains(position):
                        named = True
        if not named:
            problems.append(f"pin {pin}: no label with its name on any of its shapes")
    print(f"VIEWS GDS: {len(pins)} LEF pins, {shapes} shapes checked")

    # Placements of hardened blocks
    for child, count in instances.items():
        index = layout.cell(child)
        placed = 0 if index is None else sum(1 for instance in cell.each_inst() if instance.cell.name == child)
        if placed != count:
            problems.append(f"{placed} placements of {child}, not {count}")
        elif not layout.cell(child).dbbox().area():
            problems.append(f"cell {child} is empty")
        else:
            print(f"VIEWS GDS: {placed} placements of {child}, {layout.cell(child).dbbox()}")

    for problem in problems[:20]:
        print(f"VIEWS GDS FAIL: {os.path.basename(gds)}: {problem}")
    if len(problems) > 20:
        print(f"VIEWS GDS FAIL: {os.path.basename(gds)}: {len(problems) - 20} more problems")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instances", nargs="*", default=[], metavar="CELL=COUNT",
                        help="placements of a cell that the top cell must hold")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()
    try:
        instances = {name: int(count) for name, count in (item.split("=") for item in arguments.instances)}
        passed = check(arguments.gds, arguments.lef, arguments.layer_map, instances)
    except (Failure, OSError, RuntimeError, ValueError, IndexError) as error:
        print(f"VIEWS GDS FAIL: {error}")
        return 1
    print("VIEWS GDS PASS" if passed else "VIEWS GDS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
