#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_paths.py : where launch and capture clock paths part
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
CRPR = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")


def paths(lines):
    path = None
    for line in lines:
        if line.startswith("CLOCK PATHS "):
            check = line.split()[-1]
            continue
        if line.startswith("Startpoint:"):
            if path:
                yield path
            path = {"check": check, "start": line.split()[1], "blocks": [], "crpr": 0.0}
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif EDGE.match(line):
            path["blocks"].append([])
        elif CRPR.match(line):
            path["crpr"] = float(CRPR.match(line).group(1))
        elif SLACK.match(line):
            path["slack"] = float(SLACK.match(line).group(1))
        elif PIN.match(line):
            delay, time, pin, cell = PIN.match(line).groups()
            if not path["blocks"]:
                path["blocks"].append([])
            path["blocks"][-1].append((pin, float(time)))
    if path:
        yield path


CLOCK_PINS = ("/CLK", "/clk", "/rclk", "/wclk", "/clk_core")


def clock_part(block, start_cell):
    """Pins of the clock network, up to the register's clock pin. An input
    port's budget counts from a register's clock pin, which ends its part."""
    pins = []
    for pin, time in block:
        pins.append((pin, time))
        if pin.startswith(start_cell + "/") or pin.endswith(CLOCK_PINS):
            break
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    with open(args.report) as handle:
        found = list(paths(handle))
    if not found:
        sys.exit("clock_paths: no path in " + args.report)
    print("%-5s %8s %7s %8s %8s %7s  %-44s %-44s %s" % (
        "check", "slack", "crpr", "launch", "capture", "common", "start", "end", "parting pin"))
    for path in found:
        if "slack" not in path or not path["blocks"]:
            sys.exit("clock_paths: unparsed path from %s" % path["start"])
        if len(path["blocks"]) < 2:
            # a set_max_delay or set_min_delay path, which has no capture clock
            print("%-5s %8.1f %7s %8s %8s %7s  %-44s %-44s %s" % (
                path["check"], path["slack"], "-", "-", "-", "-", path["start"][:44], path["end"][:44],
                "(no capture clock)"))
            continue
        start_cell = path["start"].rsplit("/", 1)[0]
        end_cell = path["end"].rsplit("/", 1)[0]
        launch = clock_part(path["blocks"][0], start_cell)
        capture = clock_part(path["blocks"][1], end_cell)
        common = 0
        while (common < len(launch) and common < len(capture)
               and launch[common][0] == capture[common][0]):
            common += 1
        parting = launch[common - 1] if common else ("(none)", 0.0)
        # clock pin arrival of the launching and the capturing register
        launch_at = launch[-1][1]
        capture_base = capture[0][1] if capture else 0.0
        capture_at = capture[-1][1] - capture_base
        print("%-5s %8.1f %7.1f %8.1f %8.1f %7.1f  %-44s %-44s %s" % (
            path["check"], path["slack"], path["crpr"], launch_at, capture_at,
            parting[1], path["start"][:44], path["end"][:44], parting[0]))


if __name__ == "__main__":
    main()
