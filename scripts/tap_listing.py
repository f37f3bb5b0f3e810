#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tap_listing.py : TAP vector listing of the final-netlist BIST run
# ------------------------------------------------------------------------------
"""usage: tap_listing.py --run DIR --out FILE

DIR is the work folder of make bist-netlist. The listing is taken from its
clean run (clean.log and the TAP record clean_tap.txt) and is written only
when the folder's verdict is BIST NETLIST PASS, the clean log passes the same
judgement again and the record agrees with the log. Prints TAP LISTING PASS,
or TAP LISTING FAIL with exit 1.
"""

import argparse
import contextlib
import io
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import bist_netlist  # noqa: E402

TCK_PERIOD_PS = 20000
STATUS_READS = 5

# IEEE 1149.1 controller: state -> (next with TMS 0, next with TMS 1)
TRANSITIONS = {
    "test-logic-reset": ("run-test-idle", "test-logic-reset"),
    "run-test-idle":    ("run-test-idle", "select-dr-scan"),
    "select-dr-scan":   ("capture-dr", "select-ir-scan"),
    "capture-dr":       ("shift-dr", "exit1-dr"),
    "shift-dr":         ("shift-dr", "exit1-dr"),
    "exit1-dr":         ("pause-dr", "update-dr"),
    "pause-dr":         ("pause-dr", "exit2-dr"),
    "exit2-dr":         ("shift-dr", "update-dr"),
    "update-dr":        ("run-test-idle", "select-dr-scan"),
    "select-ir-scan":   ("capture-ir", "test-logic-reset"),
    "capture-ir":       ("shift-ir", "exit1-ir"),
    "shift-ir":         ("shift-ir", "exit1-ir"),
    "exit1-ir":         ("pause-ir", "update-ir"),
    "pause-ir":         ("pause-ir", "exit2-ir"),
    "exit2-ir":         ("shift-ir", "update-ir"),
    "update-ir":        ("run-test-idle", "select-dr-scan"),
}

# instruction code -> data register and its length
REGISTERS = {1: ("IDCODE", 32), 8: ("BIST_CTRL", 9), 9: ("BIST_STATUS", 52)}
BYPASS = ("BYPASS", 1)
IR_LENGTH = 4
IR_CAPTURE = 0b0001
IDCODE_INSTRUCTION = 1

RECORD_LINE = re.compile(r"TAP (\d+)" + r" ([01])" * 8)
END_LINE = re.compile(r"END (\d+) (\d+) (\d+)")


class Unmet(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================

def read_run(folder):
    verdict_file = folder / bist_netlist.VERDICT_FILE
    if not verdict_file.is_file():
        raise Unmet(f"no verdict in {folder}: make bist-netlist has not run there or did not finish")
    verdict = verdict_file.read_text(errors="replace").splitlines()
    if "BIST NETLIST clean run: PASS" not in verdict or verdict[-1:] != ["BIST NETLIST PASS"]:
        raise Unmet(f"the BIST run in {folder} did not pass ({verdict_file})")

    log_file = folder / "clean.log"
    record_file = folder / "clean_tap.txt"
    for path in (log_file, record_file):
        if not path.is_file():
            raise Unmet(f"missing file {path}")
        if path.stat().st_mtime > verdict_file.stat().st_mtime:
            raise Unmet(f"{path} is newer than the verdict {verdict_file}")

    # the same judgement as the run's own, its macro lines kept out of sight
    log = log_file.read_text(errors="replace")
    with contextlib.redirect_stdout(io.StringIO()):
        findings = bist_netlist.judge(log, "clean", [])
    if findings:
        raise Unmet(f"{log_file} does not pass: {findings[0]}")

    edges, end = [], None
    for number, line in enumerate(record_file.read_text(errors="replace").splitlines(), 1):
        match = RECORD_LINE.fullmatch(line.strip())
        closing = END_LINE.fullmatch(line.strip())
        if match and end is None:
            time, core, fabric, test_mode, scan_en, trst, tms, tdi, tdo = map(int, match.groups())
            edges.append({"time": time, "resets": core & fabric, "test": test_mode | scan_en,
                          "trst": trst, "tms": tms, "tdi": tdi, "tdo": tdo})
        elif closing and end is None:
            end = tuple(map(int, closing.groups()))
        else:
            raise Unmet(f"{record_file} line {number} not understood: {line}")
    if end is None:
        raise Unmet(f"{record_file} has no END line, so the simulation did not finish")
    if not edges or not end[1] or not end[2]:
        raise Unmet(f"{record_file} holds no TCK, core or fabric clock edge")
    for edge, later in zip(edges, edges[1:]):
        if later["time"] - edge["time"] != TCK_PERIOD_PS:
            raise Unmet(f"{record_file}: TCK edges at {edge['time']} and {later['time']} ps, "
                        f"not {TCK_PERIOD_PS} ps apart")

    # the listing holds TMS, TDI and TDO only, so every other test pin must
    # keep one value once the resets are released
    released = next((index for index, edge in enumerate(edges) if edge["resets"] and edge["trst"]), None)
    if released is None or not all(edge["resets"] and edge["trst"] for edge in edges[released:]):
        raise Unmet(f"{record_file}: the resets are not released once for the rest of the run")
    if any(edge["test"] for edge in edges):
        raise Unmet(f"{record_file}: test_mode or scan_en is not held at 0")

    run = {"inputs": [line.split(": ", 1)[1] for line in verdict if line.startswith("bist_netlist: lsu_")],
           "released": released, "core_ps": end[0] / end[1], "fabric_ps": end[0] / end[2],
           "made": datetime.fromtimestamp(verdict_file.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")}
    return log, edges, run


# ==============================================================================
# TAP walk
# ==============================================================================

def walk(edges):
    """One entry per TCK cycle: the edge's pins, the controller state in the
    cycle before the edge and the scan that the cycle belongs to."""
    cycles, scans = [], []
    state, instruction, ir_shift, scan = "test-logic-reset", IDCODE_INSTRUCTION, IR_CAPTURE, None
    for index, edge in enumerate(edges):
        trst, tms, tdi, tdo = edge["trst"], edge["tms"], edge["tdi"], edge["tdo"]
        if not trst:
            state, instruction = "test-logic-reset", IDCODE_INSTRUCTION
        if state in ("capture-ir", "capture-dr"):
            ir = state == "capture-ir"
            name, length = ("IR", IR_LENGTH) if ir else REGISTERS.get(instruction, BYPASS)
            scan = {"ir": ir, "register": name, "length": length, "first": index, "tdi": [], "tdo": []}
            scans.append(scan)
        if state in ("shift-ir", "shift-dr"):
            scan["tdi"].append(tdi)
            scan["tdo"].append(tdo)
        cycles.append({"time": edge["time"], "trst": trst, "tms": tms, "tdi": tdi, "tdo": tdo, "state": state,
                       "scan": scan if state in ("shift-ir", "shift-dr") else None})

        # the edge itself
        if state == "test-logic-reset":
            instruction = IDCODE_INSTRUCTION
        if state == "capture-ir":
            ir_shift = IR_CAPTURE
        if state == "shift-ir":
            ir_shift = (tdi << (IR_LENGTH - 1)) | (ir_shift >> 1)
        if state == "update-ir":
            instruction = ir_shift
        state = TRANSITIONS[state][tms] if trst else "test-logic-reset"
    return cycles, scans


def word(bits):
    return sum(bit << index for index, bit in enumerate(bits))


# Status reads in the order of the log: the polls until the run ends, then
# one read of each group. A poll's bits depend on how far the march has got
# when Capture-DR samples it, so polls are masked.
def mark_scans(scans, log):
    polls = [line.split()[2] for line in log.splitlines() if line.startswith("BIST POLL ")]
    statuses = [line.split()[4] for line in log.splitlines() if line.startswith("BIST STATUS group ")]
    idcode = next(line.split()[2] for line in log.splitlines() if line.startswith("BIST IDCODE "))

    status_scans = [scan for scan in scans if scan["register"] == "BIST_STATUS"]
    if len(status_scans) != len(polls) + STATUS_READS or len(statuses) != STATUS_READS:
        raise Unmet(f"the record holds {len(status_scans)} BIST_STATUS scans and the log "
                    f"{len(polls)} polls and {len(statuses)} group reads")
    for scan in scans:
        if len(scan["tdo"]) != scan["length"]:
            raise Unmet(f"a {scan['register']} scan at cycle {scan['first']} shifts {len(scan['tdo'])} bits, "
                        f"not {scan['length']}")
        scan["compared"] = True
        if scan["ir"] and word(scan["tdo"]) != IR_CAPTURE:
            raise Unmet(f"the IR scan at cycle {scan['first']} shifts out {word(scan['tdo']):04b}, not 0001")
        if scan["register"] == "IDCODE" and f"{word(scan['tdo']):08x}" != idcode.lower():
            raise Unmet(f"the IDCODE scan at cycle {scan['first']} reads {word(scan['tdo']):08x}, the log {idcode}")
    for scan, poll in zip(status_scans, polls):
        scan["compared"] = False
        scan["note"] = "poll, masked"
        if str(scan["tdo"][51]) != poll:
            raise Unmet(f"the poll at cycle {scan['first']} reads bit 51 as {scan['tdo'][51]}, the log {poll}")
    for group, (scan, status) in enumerate(zip(status_scans[len(polls):], statuses)):
        scan["note"] = f"group {group}"
        if f"{word(scan['tdo']):052b}" != status:
            raise Unmet(f"the group {group} read at cycle {scan['first']} differs from the log's status")


# ==============================================================================
# Listing
# ==============================================================================

def describe(scan):
    if scan["ir"]:
        code = word(scan["tdi"])
        name = REGISTERS.get(code, BYPASS)[0]
        return f"# IR scan, cycle {scan['first']}: instruction {code:X}h ({name})"
    text = f"# DR scan, cycle {scan['first']}: {scan['register']}, {scan['length']} bits"
    if scan["register"] == "BIST_CTRL":
        value = word(scan["tdi"])
        text += f", mask {value & 0x1F:05b} start {value >> 5 & 1} select {value >> 6}"
    if "note" in scan:
        text += ", " + scan["note"]
    if scan["compared"]:
        text += f", expects {word(scan['tdo']):0{(scan['length'] + 3) // 4}X}h"
    return text


def write_listing(path, cycles, scans, run, folder):
    compared = sum(1 for cycle in cycles if cycle["scan"] and cycle["scan"]["compared"])
    lines = [
        "# Written by scripts/tap_listing.py from the clean run of make bist-netlist",
        f"# run folder {folder}, verdict of {run['made']}",
        *[f"# {line}" for line in run["inputs"]],
        f"# TCK period {TCK_PERIOD_PS // 1000} ns, cycle 0 is the rising edge at {cycles[0]['time'] / 1000:g} ns;"
        f" {len(cycles)} cycles, {compared} with TDO compared",
        f"# clk_core period {run['core_ps']:.0f} ps and clk_fabric {run['fabric_ps']:.0f} ps, both running throughout",
        f"# rst_core_n, rst_fabric_n and trst_n high from cycle {run['released']} on; test_mode and scan_en at 0",
        "# CYCLE TRST_N TMS TDI TDO MASK STATE",
    ]
    starts = {scan["first"]: scan for scan in scans}
    for index, cycle in enumerate(cycles):
        if index in starts:
            lines.append(describe(starts[index]))
        mask = int(bool(cycle["scan"] and cycle["scan"]["compared"]))
        lines.append(f"{index:6d} {cycle['trst']} {cycle['tms']} {cycle['tdi']} {cycle['tdo']} {mask} {cycle['state']}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return len(cycles), compared


def main():
    parser = argparse.ArgumentParser(description="TAP vector listing of the final-netlist BIST run")
    parser.add_argument("--run", type=Path, required=True, help="work folder of make bist-netlist")
    parser.add_argument("--out", type=Path, required=True, help="listing to write")
    args = parser.parse_args()
    args.out.unlink(missing_ok=True)
    try:
        log, edges, run = read_run(args.run)
        cycles, scans = walk(edges)
        mark_scans(scans, log)
        count, compared = write_listing(args.out, cycles, scans, run, args.run)
    except Unmet as problem:
        print(f"tap_listing: {problem}")
        print("TAP LISTING FAIL")
        return 1
    print(f"tap_listing: {count} TCK cycles, {compared} with TDO compared, written to {args.out}")
    print("TAP LISTING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
