#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# two_state_check.py : two-state cell forms against the kit's models
# ------------------------------------------------------------------------------
"""usage: two_state_check.py [--work DIR] [--state-modules FILE]

Simulates every sequential cell of the ASAP7 kit in the two-state form of
kit_cells.py --two-state beside the kit's own four-state model in Icarus,
on one random stimulus, and compares their outputs wherever the kit's model
is known. --state-modules replaces the stand-ins for the kit's state tables
with the modules of FILE. Prints TWO STATE PASS, or the differing outputs
and TWO STATE FAIL with exit 1.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

STEPS = 4000
TIMEOUT_S = 300
STAND_INS = re.compile(r"^(?://[^\n]*\n)*module\s+kit_\w+\b.*?^endmodule\n?", re.M | re.S)


def fail(reason):
    print(f"two_state_check: {reason}")
    print("TWO STATE FAIL")
    return 1


def run(command, log):
    try:
        step = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return None, f"{command[0]} is not installed"
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} ran past {TIMEOUT_S} s"
    log.write_text(step.stdout + step.stderr)
    return step.returncode, step.stdout + step.stderr


def ports(text):
    outputs, inputs = [], []
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        names = [name.strip() for name in names.split(",")]
        (outputs if direction == "output" else inputs).extend(names)
    return inputs, outputs


# Inputs change away from the clock edges, and an asynchronous set or reset
# is low about one step in eight, so that the flip-flops also get to load.
# The first step is not compared, because a process can miss a level that
# its inputs already have at time zero.
def bench(cells):
    lines = ["`timescale 1ns/10ps", "module two_state_tb;", "  reg clk = 1'b0;", "  integer mismatches = 0;",
             "  integer compared = 0;", "  integer step;", ""]
    checks, drives = [], []
    for index, (name, inputs, outputs) in enumerate(cells):
        for pin in inputs:
            if pin != "CLK":
                lines.append(f"  reg in{index}_{pin} = 1'b0;")
                rare = pin in ("RESETN", "SETN")
                drives.append(f"    in{index}_{pin} = " + ("($urandom % 8) != 0;" if rare else "$urandom % 2;"))
        for pin in outputs:
            lines.append(f"  wire four{index}_{pin}, two{index}_{pin};")
            checks += [f"    if (step > 0 && four{index}_{pin} !== 1'bx) begin",
                       "      compared = compared + 1;",
                       f"      if (four{index}_{pin} !== two{index}_{pin}) begin",
                       "        mismatches = mismatches + 1;",
                       f"        if (mismatches <= 20) $display(\"TWO STATE {name} {pin} is %b where the kit model gives %b at %0t\",",
                       f"                                       two{index}_{pin}, four{index}_{pin}, $time);",
                       "      end",
                       "    end"]
        connections = [f".{pin}(clk)" if pin == "CLK" else f".{pin}(in{index}_{pin})" for pin in inputs]
        for side in ("four", "two"):
            pins = connections + [f".{pin}({side}{index}_{pin})" for pin in outputs]
            master = name if side == "four" else f"{name}__two"
            lines.append(f"  {master} {side}{index} ({', '.join(pins)});")
        lines.append("")
    lines += ["  task drive;", "  begin", *drives, "  end", "  endtask", "",
              "  task check;", "  begin", *checks, "  end", "  endtask", "",
              "  initial begin",
              f"    for (step = 0; step < {STEPS}; step = step + 1) begin",
              "      #1 drive;", "      #1 check;", "      #1 clk = 1'b1;", "      #1 check;",
              "      #1 drive;", "      #1 check;", "      #1 clk = 1'b0;", "      #1 check;",
              "    end",
              "    $display(\"TWO STATE %0d outputs compared, %0d differ\", compared, mismatches);",
              "    if (compared == 0 || mismatches != 0) $display(\"TWO STATE FAIL\");",
              "    else $display(\"TWO STATE PASS\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="two-state cell forms against the kit's models")
    parser.add_argument("--work", type=Path, default=Path("build/scripts/two_state_check"), help="build folder")
    parser.add_argument("--state-modules", type=Path, help="replace the stand-ins for the state tables")
    args = parser.parse_args()

    if args.state_modules and not args.state_modules.is_file():
        return fail(f"missing file {args.state_modules}")
    sys.path.insert(0, str(Path(__file__).parent))
    import kit_cells

    # every cell of the kit's sequential file
    folder = kit_cells.kit_folder()
    sequential = sorted(folder.glob("asap7sc7p5t_SEQ_*.v"))
    if not sequential:
        return fail(f"no sequential cell models in {folder}")
    names = re.findall(r"^module\s+(\w+)", sequential[0].read_text(), re.M)
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_name("kit_cells.py"))
    selection = [item for name in names for item in ("--cell", name)]

    four, two = work / "four_state.v", work / "two_state.v"
    for output, mode in ((four, []), (two, ["--two-state"])):
        code, text = run([sys.executable, script, str(output), *selection, *mode], work / f"{output.stem}.log")
        if code != 0:
            print(text, end="")
            return fail(f"kit_cells.py wrote no models into {output}")

    # two-state cells under their own names, with the chosen stand-ins
    text = two.read_text()
    if args.state_modules:
        text = STAND_INS.sub("", text) + "\n" + args.state_modules.read_text()
    for name in names:
        text = re.sub(rf"^module\s+{name}\b", f"module {name}__two", text, flags=re.M)
    two.write_text(text)

    models = kit_cells.read_kit(folder)[0]
    cells = [(name, *ports(models[name])) for name in names]
    (work / "two_state_tb.v").write_text(bench(cells))

    image = work / "two_state.vvp"
    image.unlink(missing_ok=True)
    code, text = run(["iverilog", "-g2012", "-o", str(image), str(four), str(two), str(work / "two_state_tb.v")],
                     work / "iverilog.log")
    if code != 0 or not image.is_file():
        print(text, end="")
        return fail("Icarus did not compile the cell models")
    code, text = run(["vvp", "-n", str(image)], work / "vvp.log")
    if code is None:
        return fail(text)
    print(text, end="")
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("TWO STATE PASS", "TWO STATE FAIL")]
    if code != 0:
        return fail(f"vvp exited with {code}")
    if not verdicts:
        return fail("the bench printed no verdict")
    return 0 if verdicts == ["TWO STATE PASS"] else 1


if __name__ == "__main__":
    sys.exit(main())
