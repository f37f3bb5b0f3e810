#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bist_netlist.py : full BIST run on the final netlists
# ------------------------------------------------------------------------------
"""usage: bist_netlist.py --top TOP.v --part PART.v [--work DIR] [--fault G,M,ADDRESS,BIT,VALUE ...]
       bist_netlist.py --judge LOG [--fault G,M,ADDRESS,BIT,VALUE ...]

A clean run expects pass and done on all 25 macros. A fault run sticks one
bit of one macro model (by default group 2 macro 1, address 37, bit 3 at 0,
as in the RTL bench) and expects that macro to fail at that address while
every macro finishes. A spread run does the same with one stuck bit in each
group. --judge reads the log of an earlier fault run instead of simulating.
Prints BIST NETLIST PASS, or BIST NETLIST FAIL with exit 1.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path("tests/bist/bist_netlist_tb.sv")
FAULT_PACKAGE = Path("tb/lsu_fault_pkg.sv")
MACRO_MODELS = [Path("tb/macros/fakeram_256x128.sv"), Path("tb/macros/fakeregfile_128x64.sv"),
                Path("tb/macros/fakeregfile_64x64.sv")]
DEFAULT_FAULT = (2, 1, 37, 3, 0)

# one stuck bit in every group, on each macro position once, for the status
# paths of a failing macro in every group
SPREAD_FAULTS = [(0, 0, 200, 100, 1), (1, 4, 63, 0, 1), (2, 1, 37, 3, 0), (3, 3, 0, 63, 0), (4, 2, 18, 31, 1)]
IDCODE = "14c531e3"
SEED = 7
BUILD_TIMEOUT_S = int(os.environ.get("BIST_BUILD_TIMEOUT", "5400"))
RUN_TIMEOUT_S = int(os.environ.get("BIST_RUN_TIMEOUT", "5400"))

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "endmodule", "parameter", "localparam", "specify", "defparam"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\(", re.M)
MODULE = re.compile(rf"^\s*module\s+({NAME})(.*?)^\s*endmodule\b", re.M | re.S)


def say(line):
    print(line, flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ==============================================================================
# Macro instances
# ==============================================================================

def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        for match in MODULE.finditer(text):
            instances = [(plain(master), plain(name)) for master, name in INSTANCE.findall(match[2])
                         if master not in KEYWORDS]
            modules[plain(match[1])] = instances
    return modules


def macro_instances(modules, top):
    found, stack = [], [(top, [])]
    while stack:
        module, path = stack.pop()
        for master, name in modules[module]:
            if master.startswith("fake"):
                found.append((master, path + [name]))
            elif master in modules:
                stack.append((master, path + [name]))
    return found


# group and macro in BIST_STATUS order, from the RTL instance names
def macro_slot(master, path):
    text = ".".join(path)
    part = re.match(r"u_part(\d)$", path[0])
    if master == "fakeram_256x128" and not part:
        return 0, 0
    if master == "fakeregfile_128x64" and not part:
        index = re.search(r"g_macro\[(\d)\]", text)
        return (0, int(index[1]) + 1) if index else None
    if master == "fakeregfile_64x64" and part:
        index = re.search(r"g_staging\[(\d)\]", text)
        if index:
            return int(part[1]) + 1, int(index[1])
        return (int(part[1]) + 1, 4) if "u_pending" in text else None
    return None


def macro_name(group, macro):
    if group == 0:
        return "descriptor cache" if macro == 0 else f"store buffer {macro - 1}"
    owner = f"u_part{group - 1}"
    return f"{owner} staging {macro}" if macro < 4 else f"{owner} pending table"


def reference(path):
    parts = [part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in path]
    return "dut." + ".".join(parts) + ".path"


def write_macro_include(top_netlist, part_netlist, output):
    modules = read_modules([top_netlist, part_netlist])
    if "lsu_top" not in modules:
        return f"no module lsu_top in {top_netlist}"
    if "lsu_part" not in modules:
        return f"no module lsu_part in {part_netlist}"
    slots = {}
    for master, path in macro_instances(modules, "lsu_top"):
        slot = macro_slot(master, path)
        if slot is None:
            return f"macro {'.'.join(path)} ({master}) has no place in the BIST groups"
        if slot in slots:
            return f"group {slot[0]} macro {slot[1]} is both {'.'.join(slots[slot])} and {'.'.join(path)}"
        slots[slot] = path
    missing = [f"group {group} macro {macro}" for group in range(5) for macro in range(5) if (group, macro) not in slots]
    if missing:
        return "no macro instance for " + ", ".join(missing)

    lines = ["// Generated by scripts/bist_netlist.py from the netlists' macro instances. Do not edit.",
             "  function automatic string macro_path(input int group, input int macro);",
             "    case (group * 5 + macro)"]
    for (group, macro), path in sorted(slots.items()):
        lines.append(f"      {group * 5 + macro}: return {reference(path)};")
    lines += ["      default: return \"\";", "    endcase", "  endfunction", ""]
    output.write_text("\n".join(lines))
    return None


# ==============================================================================
# Build and runs
# ==============================================================================

def run(command, log, timeout):
    start = time.monotonic()
    try:
        with log.open("w") as stream:
            step = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        return None, f"{command[0]} is not installed", 0.0
    except subprocess.TimeoutExpired:
        return None, f"{Path(command[0]).name} ran past {timeout} s", time.monotonic() - start
    return step.returncode, "", time.monotonic() - start


def build(args, work):
    include = work / "bist_macros.svh"
    problem = write_macro_include(args.top, args.part, include)
    if problem:
        return None, problem

    cells = work / "kit_cells.v"
    command = [sys.executable, str(Path(__file__).with_name("kit_cells.py")), str(cells),
               str(args.top), str(args.part), "--two-state"]
    code, problem, _ = run(command, work / "kit_cells.log", 300)
    if code != 0:
        return None, problem or "no two-state cell models; see " + str(work / "kit_cells.log")

    # warnings are logged, lint and style ones left out
    image = work / "obj" / "bist_sim"
    image.unlink(missing_ok=True)
    command = ["verilator", "--binary", "-j", "3", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "bist_netlist_tb", "-Mdir", str(work / "obj"), "-o", "bist_sim",
               "-I" + str(work), str(FAULT_PACKAGE), *map(str, MACRO_MODELS), str(cells),
               str(args.part), str(args.top), str(BENCH)]
    code, problem, seconds = run(command, work / "verilator.log", BUILD_TIMEOUT_S)
    say(f"bist_netlist: build took {seconds:.0f} s")
    if code != 0 or not image.is_file():
        errors = [line for line in (work / "verilator.log").read_text(errors="replace").splitlines()
                  if "%Error" in line or "error:" in line]
        for line in errors[:20]:
            say(line)
        return None, problem or f"Verilator did not build the bench; see {work / 'verilator.log'}"
    return image, None


def simulate(image, work, name, faults):
    # State without reset starts from random values of a fixed seed, so that a
    # result which leans on a zero start fails and a rerun repeats exactly.
    log = work / f"{name}.log"
    command = [str(image), f"+verilator+seed+{SEED}", "+verilator+rand+reset+2"]
    if faults:
        command.append("+fault=" + ",".join(map(str, faults[0])))
    if faults[1:]:
        command.append("+extra=" + ";".join(",".join(map(str, fault)) for fault in faults[1:]))
    code, problem, seconds = run(command, log, RUN_TIMEOUT_S)
    say(f"bist_netlist: {name} run took {seconds:.0f} s")
    if code is None:
        return None, problem
    if code != 0:
        return None, f"the {name} run exited with {code}; see {log}"
    return log, None


# ==============================================================================
# Judgement
# ==============================================================================

LINE_FORMS = [
    re.compile(r"BIST READY (\S+) after \d+ core cycles"),
    re.compile(r"BIST IDCODE (\S+)"),
    re.compile(r"BIST CAPTURE-IR (\S+)"),
    re.compile(r"BIST FAULT group (\d+) macro (\d+) address (\d+) bit (\d+) stuck at (\d+) in (.*)"),
    re.compile(r"BIST STARTED at \d+ ps"),
    re.compile(r"BIST POLL (\S) at \d+ ps"),
    re.compile(r"BIST TIMEOUT after \d+ us"),
    re.compile(r"BIST ENDED at \d+ ps"),
    re.compile(r"BIST STATUS group (\d) (\S+)"),
    re.compile(r"BIST END"),
]


def judge(text, name, faults):
    """Return the list of findings of one run's log; an empty list passes."""
    findings, statuses, seen, injected = [], {}, set(), []
    stuck = {fault[:2]: fault for fault in faults}
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("BIST"):
            continue
        form = next((index for index, pattern in enumerate(LINE_FORMS) if pattern.fullmatch(line)), None)
        if form is None:
            findings.append(f"line not understood: {line}")
            continue
        seen.add(form)
        match = LINE_FORMS[form].fullmatch(line)
        if form == 0 and match[1] != "1":
            findings.append(f"opi_ready is {match[1]} after reset, so the core never left reset")
        if form == 1 and match[1].lower() != IDCODE:
            findings.append(f"IDCODE reads {match[1]}, expected {IDCODE}")
        if form == 2 and match[1] != "0001":
            findings.append(f"Capture-IR shifted {match[1]}, expected 0001")
        if form == 3:
            injected.append(tuple(int(match[k]) for k in range(1, 6)))
        if form == 3 and injected[-1] not in faults:
            findings.append(f"the bench injected {line[11:]}, which was not asked for")
        if form == 3 and not match[6].strip():
            findings.append("the fault names no macro model")
        if form == 5 and match[1] not in "01":
            findings.append(f"BIST_STATUS running bit is {match[1]}")
        if form == 6:
            findings.append("time-out: " + line)
        if form == 8:
            statuses[int(match[1])] = match[2]

    needed = {0: "no ready line", 1: "no IDCODE line", 4: "the run was never started",
              7: "the run never ended", 9: "the bench stopped before its end"}
    findings += [message for form, message in needed.items() if form not in seen]
    if sorted(injected) != sorted(faults):
        findings.append(f"{len(injected)} faults injected, {len(faults)} asked for")

    macros, failed = [], 0
    for group in range(5):
        status = statuses.get(group)
        if status is None:
            findings.append(f"no status for group {group}")
            continue
        if not re.fullmatch(r"[01]{52}", status):
            findings.append(f"group {group} status has unknown or missing bits: {status}")
            continue
        bit = lambda index: status[51 - index] == "1"
        if bit(51):
            findings.append(f"group {group} still running at its status read")
        if not bit(50):
            findings.append(f"group {group} not marked finished")
        for macro in range(5):
            address = int(status[51 - (10 * macro + 7):52 - 10 * macro], 2)
            done, passed = bit(10 * macro + 9), bit(10 * macro + 8)
            fault = stuck.get((group, macro))
            faulty = fault is not None
            label = f"group {group} macro {macro} ({macro_name(group, macro)})"
            if not done:
                verdict = "FAIL, not done"
            elif faulty and passed:
                verdict = f"FAIL, passed over its fault at address {fault[2]}"
            elif faulty and address != fault[2]:
                verdict = f"FAIL, fault reported at address {address}, expected {fault[2]}"
            elif faulty:
                verdict = f"PASS, fault found at address {address}"
            elif not passed:
                verdict = f"FAIL, failed at address {address}"
            else:
                verdict = "PASS"
            failed += verdict.startswith("FAIL")
            macros.append(f"BIST {name} {label}: {verdict}")
    for line in macros:
        say(line)
    if failed:
        findings.append(f"{failed} of {len(macros)} macros failed")
    return findings


def parse_fault(text):
    values = tuple(int(value) for value in text.split(","))
    if len(values) != 5 or not (0 <= values[0] < 5 and 0 <= values[1] < 5 and values[4] in (0, 1)):
        raise argparse.ArgumentTypeError("a fault is GROUP,MACRO,ADDRESS,BIT,VALUE")
    return values


def verdict(results):
    status = 0
    for name, findings in results:
        for finding in findings:
            say(f"BIST NETLIST {name}: {finding}")
        say(f"BIST NETLIST {name} run: {'FAIL' if findings else 'PASS'}")
        status |= bool(findings)
    say("BIST NETLIST FAIL" if status else "BIST NETLIST PASS")
    return status


def fail(reason):
    say(f"bist_netlist: {reason}")
    say("BIST NETLIST FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description="full BIST run on the final netlists")
    parser.add_argument("--top", type=Path, help="final netlist of lsu_top")
    parser.add_argument("--part", type=Path, help="final netlist of lsu_part")
    parser.add_argument("--work", type=Path, default=Path("build/scripts/bist_netlist"), help="build folder")
    parser.add_argument("--fault", type=parse_fault, action="append", help="GROUP,MACRO,ADDRESS,BIT,VALUE, up to five")
    parser.add_argument("--judge", type=Path, help="judge the log of a fault run without simulating")
    args = parser.parse_args()
    faults = args.fault or [DEFAULT_FAULT]
    if len(faults) > 5 or len({fault[:2] for fault in faults}) != len(faults):
        return fail("at most five faults, each in a macro of its own")

    if args.judge:
        if not args.judge.is_file():
            return fail(f"missing file {args.judge}")
        return verdict([("fault", judge(args.judge.read_text(errors="replace"), "fault", faults))])

    if not args.top or not args.part:
        return fail("--top and --part are both needed")
    missing = [str(path) for path in [args.top, args.part, BENCH, FAULT_PACKAGE, *MACRO_MODELS] if not path.is_file()]
    if missing:
        return fail("missing file " + " ".join(missing))
    if not shutil.which("verilator"):
        return fail("verilator is not installed")
    say(f"bist_netlist: lsu_top from {args.top}")
    say(f"bist_netlist: lsu_part from {args.part}")

    args.work.mkdir(parents=True, exist_ok=True)
    image, problem = build(args, args.work)
    if problem:
        return fail(problem)

    results = []
    for name, injected in (("clean", []), ("fault", faults), ("spread", SPREAD_FAULTS)):
        log, problem = simulate(image, args.work, name, injected)
        results.append((name, [problem] if problem else judge(log.read_text(errors="replace"), name, injected)))
    return verdict(results)


if __name__ == "__main__":
    sys.exit(main())
