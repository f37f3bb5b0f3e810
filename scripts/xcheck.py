#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# xcheck.py : four-state reset simulation of lsu_top in Icarus
# ------------------------------------------------------------------------------
"""Simulate lsu_top from its RTL in Icarus (four states) with the bench
tests/xcheck/xcheck_tb.sv, and fail when a control output is X or Z after the
three resets.

usage: xcheck.py [--work DIR] [--elaborate] [--sources FILE ...]
       xcheck.py --netlists TOP.v PART.v [--work DIR]

Runs from the repository's root. The sources are rtl/lsu_pkg.sv, every other
rtl/*.sv, tb/lsu_fault_pkg.sv and tb/macros/*.sv, with the ASAP7 models of the
cells they instantiate written by scripts/kit_cells.py. A macro model that
stands in for a kit cell (tb/macros/ICGx1_ASAP7_75t_R.sv) is left out, because
the kit's model replaces it. --sources replaces the RTL part of the list and
--models the rest.

--elaborate first turns the RTL into plain Verilog processes with Yosys
(read_slang, proc), for RTL that Icarus does not take. Icarus then simulates
that, with the macro and cell models as they are. An if or case whose
condition is unknown then gives X wherever its branches differ, where the RTL
would take one branch, so this mode can report an X that the RTL would not.

--netlists runs the same bench on the final netlists of lsu_top and lsu_part
in place of the RTL, with the kit's four-state cell models and a 10 ps
clock-to-output delay on flip-flops and latches, because the netlist's clock
buffers have no delay and a flip-flop clocked a few delta cycles late would
take its neighbour's new value.

Prints XCHECK PASS, or the unknown outputs and XCHECK FAIL (exit 1). A
compile error, a crash or a time-out is a failure.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

BENCH = Path("tests/xcheck/xcheck_tb.sv")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
TIMEOUT_S = 300
# Icarus compiles the Yosys-elaborated RTL (22 MB of Verilog since the pack
# stage's open writes) in about 14 minutes on a loaded machine, and the
# final netlists take longer still.
ELABORATED_TIMEOUT_S = 3600
NETLIST_TIMEOUT_S = 3600


def fail(reason):
    print(f"xcheck: {reason}")
    print("XCHECK FAIL")
    return 1


def design_sources():
    package = Path("rtl/lsu_pkg.sv")
    return [package, *[path for path in sorted(Path("rtl").glob("*.sv")) if path != package]]


def model_sources():
    macros = []
    for path in sorted(Path("tb/macros").glob("*.sv")):
        if KIT_CELL.fullmatch(path.stem):
            print(f"xcheck: {path} left out, the ASAP7 model of {path.stem} stands in")
        else:
            macros.append(path)
    return [Path("tb/lsu_fault_pkg.sv"), *macros]


def port_headers(paths):
    stubs = []
    for path in paths:
        for match in re.finditer(r"^\s*module\s+\w+.*?\);", path.read_text(), re.M | re.S):
            stubs.append("(* blackbox *)\n" + match[0].strip() + "\nendmodule\n")
    return "\n".join(stubs)


def run(command, log, timeout=TIMEOUT_S):
    # in a session of its own, so that a time-out also stops the programs
    # that the command starts (iverilog's compiler goes on without it)
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        return None, f"{command[0]} is not installed"
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, f"{command[0]} ran past {timeout} s"
    log.write_text(stdout + stderr)
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr), stdout + stderr


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of lsu_top")
    parser.add_argument("--work", default="build/scripts/xcheck", help="build folder")
    parser.add_argument("--elaborate", action="store_true", help="elaborate the RTL with Yosys first")
    parser.add_argument("--sources", nargs="+", type=Path, help="replace the RTL file list")
    parser.add_argument("--models", nargs="+", type=Path, help="replace the model file list")
    parser.add_argument("--netlists", nargs=2, type=Path, metavar=("TOP", "PART"),
                        help="final netlists of lsu_top and lsu_part in place of the RTL")
    args = parser.parse_args()
    if args.netlists and (args.sources or args.elaborate):
        return fail("--netlists takes neither --sources nor --elaborate")

    rtl = args.netlists or args.sources or design_sources()
    models = args.models or ([] if args.sources else model_sources())
    timeout = NETLIST_TIMEOUT_S if args.netlists else ELABORATED_TIMEOUT_S if args.elaborate else TIMEOUT_S
    missing = [str(path) for path in [*rtl, *models, BENCH] if not path.is_file()]
    if missing:
        return fail("missing " + " ".join(missing))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "kit_cells.v"
    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    kit_cells = [sys.executable, str(Path(__file__).with_name("kit_cells.py"))]

    # kit cell models
    delay = ["--flop-delay"] if args.netlists else []
    step, output = run([*kit_cells, str(cells), *map(str, rtl), *delay], work / "kit_cells.log")
    print(output, end="")
    if not step or step.returncode != 0:
        return fail("no ASAP7 cell models")

    # elaboration
    if args.elaborate:
        stubs = work / "blackbox.v"
        elaborated = work / "lsu_top_elaborated.v"
        elaborated.unlink(missing_ok=True)
        step, output = run([*kit_cells, str(stubs), *map(str, rtl), "--blackbox"], work / "blackbox.log")
        if not step or step.returncode != 0:
            print(output, end="")
            return fail("no ASAP7 cell ports")
        with stubs.open("a") as stream:
            stream.write(port_headers(models))
        script = (f"read_slang {' '.join(map(str, rtl))} {stubs} --top lsu_top; hierarchy -top lsu_top; "
                  f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
        step, output = run(["yosys", "-p", script], work / "yosys.log")
        if not step or step.returncode != 0 or not elaborated.is_file():
            print("\n".join(line for line in output.splitlines() if re.search(r"error|warning", line, re.I)))
            return fail(f"Yosys did not elaborate the RTL; see {work / 'yosys.log'}")
        print(f"xcheck: RTL elaborated by Yosys into {elaborated}")
        rtl = [elaborated]

    # compile
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", *map(str, rtl), str(cells), *map(str, models), str(BENCH)]
    step, output = run(command, work / "iverilog.log", timeout)
    if not step or step.returncode != 0 or not image.is_file():
        if not step:
            return fail(output)

        # each message once, without the sensitivity notes that do not stop Icarus
        shown = []
        for line in output.splitlines():
            if re.search(r"error|syntax|sorry", line, re.I) and "constant selects" not in line and line not in shown:
                shown.append(line)
        print("\n".join(shown[:80]))
        return fail(f"Icarus did not compile the sources; see {work / 'iverilog.log'}")

    # simulate
    step, output = run(["vvp", "-n", str(image)], work / "vvp.log", timeout)
    if not step:
        return fail(output)
    print(output, end="")
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK FAIL"))]
    if step.returncode != 0:
        return fail(f"vvp exited with {step.returncode}")
    if verdicts != ["XCHECK PASS"]:
        return 1 if verdicts else fail("the bench printed no verdict")
    return 0

if __name__ == "__main__":
    sys.exit(main())
