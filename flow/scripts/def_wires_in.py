#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wires_in.py : nets whose routed wires enter given areas
# ----------------------------------------------------------------------------
"""Print, one a line, each net of a DEF whose routed wire on one of the named
layers overlaps one of the areas. Areas are x0 y0 x1 y1 in the DEF's units.

    def_wires_in.py 6_final.def --layers M1 M2 --area 0 0 100 100 [--margin 40]
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\S+\s+)*(\(.*)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=int, action="append", required=True)
    parser.add_argument("--margin", type=int, default=40,
                        help="half a wire's width and more, in DEF units")
    args = parser.parse_args()

    layers = set(args.layers)
    areas = [(x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin)
             for x0, y0, x1, y1 in args.area]
    hits = []
    in_nets = False
    seen_nets = False
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = seen_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                continue
            match = ROUTE.search(text)
            if not match or match.group(1) not in layers or net in hits[-1:]:
                continue
            xs, ys = [], []
            for x_text, y_text in POINT.findall(match.group(2)):
                xs.append(xs[-1] if x_text == "*" else int(x_text))
                ys.append(ys[-1] if y_text == "*" else int(y_text))
            if not xs:
                sys.exit(f"def_wires_in: no point in route line of {net}: {text}")
            for x0, y0, x1, y1 in areas:
                if max(xs) >= x0 and min(xs) <= x1 and max(ys) >= y0 and min(ys) <= y1:
                    hits.append(net)
                    break
    if not seen_nets:
        sys.exit(f"def_wires_in: no NETS section in {args.def_file}")
    for name in hits:
        print(name)


if __name__ == "__main__":
    main()
