#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_budget.py : static IR drop restated at the specified load
# ------------------------------------------------------------------------------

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
FIGURES = ("power_mw", "macro_power_mw", "ir_drop_pct", "workload_ns")
CHECKS = ("power", "ir")
WINDOW_KEYS = {"run", "two_port", "descriptor_cache", "blocks"}


class Unmet(Exception):
    pass


# ==============================================================================
# Sign-off reports
# ==============================================================================

def read_run(path, level):
    if not path.is_file():
        raise Unmet(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise Unmet(f"{path} is not a sign-off report ({error})")
    if not isinstance(report, dict) or report.get("top") != level:
        raise Unmet(f"{path} is not a report of {level}")

    # A failed check still measured its figures, as did one whose miss is
    # listed as open, while an error or N/A did not.
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise Unmet(f"{path} has no checks")
    for name in CHECKS:
        check = checks.get(name)
        status = check.get("status") if isinstance(check, dict) else None
        if status not in ("pass", "fail", "open"):
            raise Unmet(f"{path}: check {name} did not run (status {status})")

    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unmet(f"{path} has no figures")
    missing = [name for name in FIGURES
               if isinstance(figures.get(name), bool) or not isinstance(figures.get(name), (int, float))
               or not math.isfinite(figures[name])]
    if missing:
        raise Unmet(f"{path} lacks {', '.join(missing)}")
    if figures["power_mw"] <= 0 or figures["workload_ns"] <= 0:
        raise Unmet(f"{path} has no power or no window")
    if figures["macro_power_mw"] < 0 or figures["ir_drop_pct"] < 0:
        raise Unmet(f"{path} has a macro power or drop below zero")
    if figures["macro_power_mw"] > figures["power_mw"]:
        raise Unmet(f"{path}: macro power {figures['macro_power_mw']:.3f} mW exceeds the total "
                    f"{figures['power_mw']:.3f} mW")
    return figures


def count(name, value):
    if not isinstance(value, int) or isinstance(value, bool) or value < 0:
        raise Unmet(f"{name} must be a count, not {value!r}")
    return value


# ==============================================================================
# Restated load and drop
# ==============================================================================

def restate(level, window, entry, figures_of):
    if not isinstance(entry, dict) or set(entry) - WINDOW_KEYS or "run" not in entry:
        raise Unmet(f"needs run, and other keys among {', '.join(sorted(WINDOW_KEYS - {'run'}))}")
    figures = figures_of(level, entry["run"])
    two_port = count("two_port", entry.get("two_port", 0))
    descriptor_cache = count("descriptor_cache", entry.get("descriptor_cache", 0))
    if descriptor_cache > 1:
        raise Unmet("there is one descriptor cache")

    # partition copies at the top, each with the logic of one partition run
    blocks = entry.get("blocks", {})
    if not isinstance(blocks, dict):
        raise Unmet("blocks must map partition runs to copies")
    if blocks and level == BLOCK:
        raise Unmet("a partition holds no blocks")
    block_logic = 0.0
    copies = 0
    lowest_block = math.inf
    for run, number in blocks.items():
        number = count(f"blocks.{run}", number)
        block = figures_of(BLOCK, run)
        block_logic += number * (block["power_mw"] - block["macro_power_mw"])
        copies += number
        lowest_block = min(lowest_block, block["power_mw"])

    # The top counts every copy as a macro, at the power of some partition
    # run, so its macro power can't be below that of the weakest run. 1%
    # covers the rounding of the reported figures.
    if copies and figures["macro_power_mw"] < copies * lowest_block * 0.99:
        raise Unmet(f"macro power {figures['macro_power_mw']:.3f} mW is below {copies} x "
                    f"{lowest_block:.3f} mW of {BLOCK}, so the report does not count the blocks as macros")

    # Macro power from Liberty and the blocks' totals are replaced, not
    # added. The drop scales with the load over the run's own current map, so
    # a window that draws its current in one corner can drop more locally.
    logic = figures["power_mw"] - figures["macro_power_mw"]
    load = MARGIN * (logic + block_logic + TWO_PORT_MW * two_port + DESCRIPTOR_CACHE_MW * descriptor_cache)
    restated = figures["ir_drop_pct"] * load / figures["power_mw"]
    return figures, load, restated


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="IR drop restated at the specified load")
    parser.add_argument("windows", type=Path)
    parser.add_argument("--runs", type=Path, default=Path("build/power"),
                        help="folder of the power runs, one LEVEL-RUN folder each")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL-RUN=PATH",
                        help="another report for one run")
    parser.add_argument("--level", action="append", choices=sorted(SHARE_PCT), help="restate only this level")
    args = parser.parse_args()

    paths = {}
    for item in args.report:
        run, _, path = item.partition("=")
        if not path or "-" not in run:
            parser.error(f"--report {item}: expected LEVEL-RUN=PATH")
        paths[run] = Path(path)

    try:
        windows = tomllib.loads(args.windows.read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_budget: cannot read {args.windows}: {error}")
        print("IR BUDGET FAIL")
        return 1
    unknown = sorted(set(windows) - set(SHARE_PCT))
    levels = args.level or sorted(SHARE_PCT)
    absent = [level for level in levels if not isinstance(windows.get(level), dict) or not windows[level]]
    if unknown or absent:
        print(f"ir_budget: {args.windows}: unknown levels {unknown}, levels without windows {absent}")
        print("IR BUDGET FAIL")
        return 1

    cache = {}

    def figures_of(level, run):
        name = f"{level}-{run}"
        if name not in cache:
            try:
                cache[name] = read_run(paths.get(name, args.runs / name / "report.json"), level)
            except Unmet as error:
                cache[name] = error
        if isinstance(cache[name], Unmet):
            raise cache[name]
        return cache[name]

    print(f"{'level':<9} {'window':<15} {'run':<6} {'window ns':>9} {'signoff mW':>10} {'drop %':>7} "
          f"{'load mW':>8} {'restated %':>10} {'share %':>7}")
    failed = []
    for level in levels:
        for window, entry in windows[level].items():
            try:
                figures, load, restated = restate(level, window, entry, figures_of)
            except Unmet as error:
                print(f"ir_budget: {level}.{window}: {error}")
                failed.append(f"{level}.{window}")
                continue
            share = SHARE_PCT[level]
            verdict = "pass" if restated <= share else "FAIL"
            print(f"{level:<9} {window:<15} {entry['run']:<6} {figures['workload_ns']:>9.1f} "
                  f"{figures['power_mw']:>10.3f} {figures['ir_drop_pct']:>7.3f} {load:>8.3f} "
                  f"{restated:>10.3f} {share:>7.2f}  {verdict}")
            print(f"FIGURE ir_restated_pct_{level}_{window} {restated:.4f}")
            if verdict != "pass":
                failed.append(f"{level}.{window}")

    if failed:
        print(f"IR BUDGET FAIL: {', '.join(failed)}")
        return 1
    print("IR BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
