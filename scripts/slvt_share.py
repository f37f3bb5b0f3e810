#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells in a level
# ------------------------------------------------------------------------------
"""Count the ASAP7 SLVT cells of a level and fail when they are more than 25%
of its standard cells.

usage: slvt_share.py FILE [FILE ...]

Each FILE is one of:
  - a Verilog netlist (hierarchical netlists are counted through every
    instance of each module, from the module that nothing instantiates),
  - the text of OpenROAD's 'report_cell_usage -verbose', read from its
    'Cell instance report:' table,
  - a list of cell masters, one per line (an instance each).
All files together make one count. Cells are the masters ending in
_ASAP7_75t_R, _L or _SL, without fill, tap and decap cells. Macros and
hardened blocks are listed and left out. A line that none of these forms
explains fails the check.

Prints FIGURE slvt_pct, then SLVT SHARE PASS, or SLVT SHARE FAIL with exit 1.
"""

import re
import sys
from collections import Counter
from pathlib import Path

MAX_PCT = 25.0
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(R|L|SL)")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "always", "initial"}


class Unread(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_verilog(text):
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", strip_comments(text), re.S):
        masters = Counter()
        body = match[2].split(";", 1)[1] if ";" in match[2] else ""
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(rf"({NAME})\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*\(", statement, re.S)
            first = statement.split(None, 1)[0]
            if first in KEYWORDS or first.startswith("`"):
                continue
            if not head:
                raise Unread(f"module {match[1]}: statement not understood: {statement[:80]}")
            masters[head[1]] += 1
        modules[match[1]] = masters
    if not modules:
        raise Unread("no module found")

    # flatten from the top
    instantiated = {name for masters in modules.values() for name in masters if name in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Unread(f"expected one top module, found {', '.join(tops) or 'none'}")

    def flat(name, depth=0):
        if depth > 64:
            raise Unread(f"module {name} instantiates itself")
        total = Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaves in flat(master, depth + 1).items():
                    total[leaf] += number * leaves
            else:
                total[master] += number
        return total

    return flat(tops[0])


def read_usage(text):
    masters = Counter()
    table = text.split("Cell instance report:", 1)[1]
    for line in table.splitlines():
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit():
            raise Unread(f"cell usage line not understood: {line.strip()}")
        masters[fields[0]] += int(fields[1])
    return masters


def read_list(text):
    masters = Counter()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not re.fullmatch(r"[\w$]+", line):
            raise Unread(f"line not understood: {line}")
        masters[line] += 1
    return masters


def main(argv):
    if not argv or argv[0] in ("-h", "--help"):
        print(__doc__)
        return 2

    masters = Counter()
    for item in argv:
        path = Path(item)
        try:
            if not path.is_file():
                raise Unread("no such file")
            text = path.read_text()
            if "Cell instance report:" in text:
                masters += read_usage(text)
            elif re.search(r"\bmodule\b", text):
                masters += read_verilog(text)
            else:
                masters += read_list(text)
        except Unread as error:
            print(f"slvt_share: {path}: {error}")
            print("SLVT SHARE FAIL")
            return 1

    # classify
    cells = {master: number for master, number in masters.items() if CELL.fullmatch(master) and not PHYSICAL.fullmatch(master)}
    physical = sum(number for master, number in masters.items() if PHYSICAL.fullmatch(master))
    others = sorted(master for master in masters if not CELL.fullmatch(master))
    total = sum(cells.values())
    if total == 0:
        print("slvt_share: no ASAP7 standard cells found")
        print("SLVT SHARE FAIL")
        return 1
    share = {vt: sum(number for master, number in cells.items() if master.endswith(f"_ASAP7_75t_{vt}")) for vt in ("R", "L", "SL")}
    percent = 100 * share["SL"] / total
    print(f"cells {total}: RVT {share['R']}, LVT {share['L']}, SLVT {share['SL']}; "
          f"{physical} fill, tap and decap cells left out")
    if others:
        print(f"not counted: {', '.join(f'{master} x{masters[master]}' for master in others)}")
    print(f"FIGURE slvt_pct {percent:.3f}")
    if percent > MAX_PCT:
        print(f"SLVT SHARE FAIL: {percent:.2f}% of cells are SLVT, above {MAX_PCT:g}%")
        return 1
    print("SLVT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
