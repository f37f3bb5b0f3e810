#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_budget.py : static IR drop restated at the specified load
# ------------------------------------------------------------------------------
"""Restate each level's static IR drop at the load of the specification and
check it against the level's share of the 3% budget.

usage: ir_budget.py WINDOWS.toml [--report LEVEL=REPORT.json ...]

The sign-off report of a level (build/signoff/LEVEL/report.json unless
--report names another) must hold the figures power_mw, macro_power_mw and
ir_drop_pct. The windows file gives, for every level and power window, the
macros that are active in it:

    [lsu_part.store]
    two_port         = 1      # active two-port macros
    descriptor_cache = 0      # 1 when the descriptor cache is active

    [lsu_top.bist_partition]
    two_port = 5
    blocks   = 4              # lsu_part copies that the top grid feeds

For each window the load is

    load = 1.25 * (logic + blocks * block_logic + 3 mW * two_port + 6 mW * descriptor_cache)

where logic is power_mw - macro_power_mw of the level's report, and
block_logic the same of the lsu_part report. Macro power from the macros'
Liberty is replaced, not added. The drop scales linearly from the sign-off
power to that load and must lie within 2.0% (lsu_top) or 1.0% (lsu_part).
Prints one line and a FIGURE ir_restated_pct_LEVEL_WINDOW line per window,
then IR BUDGET PASS, or IR BUDGET FAIL with exit 1. A missing report, figure
or window entry fails.

The logic power of every window is that of the sign-off workload, which is
high for a BIST window. The linear scaling keeps the workload's current map,
so a window that concentrates its current in one partition can drop more
locally than the scaled figure shows.
"""

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

MARGIN = 1.25
TWO_PORT_MW = 3.0
DESCRIPTOR_CACHE_MW = 6.0
SHARE_PCT = {"lsu_top": 2.0, "lsu_part": 1.0}
BLOCK = "lsu_part"
FIGURES = ("power_mw", "macro_power_mw", "ir_drop_pct")
WINDOW_KEYS = {"two_port", "descriptor_cache", "blocks"}


class Unmet(Exception):
    pass


def read_figures(level, path):
    if not path.is_file():
        raise Unmet(f"{level}: no sign-off report {path}")
    try:
        figures = json.loads(path.read_text()).get("figures")
    except (json.JSONDecodeError, AttributeError) as error:
        raise Unmet(f"{level}: {path} is not a sign-off report ({error})")
    if not isinstance(figures, dict):
        raise Unmet(f"{level}: {path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]
    if missing:
        raise Unmet(f"{level}: {path} lacks {', '.join(missing)}")
    if figures["power_mw"] <= 0 or figures["macro_power_mw"] < 0 or figures["ir_drop_pct"] < 0:
        raise Unmet(f"{level}: {path} has a power or drop below zero")
    if figures["macro_power_mw"] > figures["power_mw"]:
        raise Unmet(f"{level}: macro power {figures['macro_power_mw']:.3f} mW exceeds the total {figures['power_mw']:.3f} mW")
    return figures


def count(level, window, entry, key):
    value = entry.get(key, 0)
    if not isinstance(value, int) or isinstance(value, bool) or value < 0:
        raise Unmet(f"{level}.{window}: {key} must be a count, not {value!r}")
    return value


def main():
    parser = argparse.ArgumentParser(description="IR drop restated at the specified load")
    parser.add_argument("windows", type=Path)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH")
    args = parser.parse_args()

    reports = {}
    for item in args.report:
        level, _, path = item.partition("=")
        if not path:
            parser.error(f"--report {item}: expected LEVEL=PATH")
        reports[level] = Path(path)

    failed = []
    try:
        windows = tomllib.loads(args.windows.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"ir_budget: cannot read {args.windows}: {error}")
        print("IR BUDGET FAIL")
        return 1

    unknown = sorted(set(windows) - set(SHARE_PCT))
    if unknown or not windows:
        print(f"ir_budget: {args.windows} names no level or unknown levels: {', '.join(unknown)}")
        print("IR BUDGET FAIL")
        return 1

    print(f"{'level':<9} {'window':<15} {'signoff mW':>10} {'drop %':>7} {'load mW':>8} {'restated %':>10} {'share %':>7}")
    cache = {}
    for level, level_windows in windows.items():
        try:
            if level not in cache:
                cache[level] = read_figures(level, reports.get(level, Path(f"build/signoff/{level}/report.json")))
            figures = cache[level]
            if not isinstance(level_windows, dict) or not level_windows:
                raise Unmet(f"{level}: no windows")

            for window, entry in level_windows.items():
                if not isinstance(entry, dict) or set(entry) - WINDOW_KEYS:
                    raise Unmet(f"{level}.{window}: keys must be among {', '.join(sorted(WINDOW_KEYS))}")
                two_port = count(level, window, entry, "two_port")
                descriptor_cache = count(level, window, entry, "descriptor_cache")
                blocks = count(level, window, entry, "blocks")
                if descriptor_cache > 1:
                    raise Unmet(f"{level}.{window}: there is one descriptor cache")

                # block logic
                block_logic = 0.0
                if blocks:
                    if level == BLOCK:
                        raise Unmet(f"{level}.{window}: a partition holds no blocks")
                    if BLOCK not in cache:
                        try:
                            cache[BLOCK] = read_figures(BLOCK, reports.get(BLOCK, Path(f"build/signoff/{BLOCK}/report.json")))
                        except Unmet as error:
                            raise Unmet(f"{level} needs the figures of {error}")
                    block = cache[BLOCK]

                    # 1% covers the rounding of the reported figures
                    if figures["macro_power_mw"] < blocks * block["power_mw"] * 0.99:
                        raise Unmet(f"{level}: macro power {figures['macro_power_mw']:.3f} mW is below {blocks} x "
                                    f"{block['power_mw']:.3f} mW of {BLOCK}, so the report does not count the blocks as macros")
                    block_logic = block["power_mw"] - block["macro_power_mw"]

                # restated load and drop
                logic = figures["power_mw"] - figures["macro_power_mw"]
                load = MARGIN * (logic + blocks * block_logic + TWO_PORT_MW * two_port + DESCRIPTOR_CACHE_MW * descriptor_cache)
                restated = figures["ir_drop_pct"] * load / figures["power_mw"]
                share = SHARE_PCT[level]
                verdict = "pass" if restated <= share else "FAIL"
                print(f"{level:<9} {window:<15} {figures['power_mw']:>10.3f} {figures['ir_drop_pct']:>7.3f} "
                      f"{load:>8.3f} {restated:>10.3f} {share:>7.2f}  {verdict}")
                print(f"FIGURE ir_restated_pct_{level}_{window} {restated:.4f}")
                if verdict != "pass":
                    failed.append(f"{level}.{window}")
        except Unmet as error:
            print(f"ir_budget: {error}")
            failed.append(level)

    if failed:
        print(f"IR BUDGET FAIL: {', '.join(failed)}")
        return 1
    print("IR BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
