#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_balance.py : scan chain count and length balance
# ------------------------------------------------------------------------------
"""Check a level's scan chains: 32 at lsu_top or 8 at lsu_part, each within 5%
of the mean length.

usage: scan_balance.py LEVEL CHAINS.txt

LEVEL is lsu_top or lsu_part. CHAINS.txt is the chain description that
flow/scripts/scan_trace.tcl writes, one line per chain:

    chain <index> <length> [<inversions>]

index counts from 0 and names scan_in[index] and scan_out[index], length is
the number of shift cycles between them (the partition chain included at the
top), and the optional inversions field, read by scripts/scan_shift_sim.sh,
is ignored here. Lockup latches add no cycle, and neither does a
falling-edge flip-flop right behind a rising-edge one of its own clock. Blank lines and lines
starting with # are skipped. Any other line fails the check.

Prints FIGURE scan_chain_max_dev_pct, then SCAN BALANCE PASS, or SCAN BALANCE
FAIL with exit 1.
"""

import re
import sys
from pathlib import Path

CHAINS = {"lsu_top": 32, "lsu_part": 8}
MAX_DEV_PCT = 5.0
LINE = re.compile(r"chain\s+(\d+)\s+(\d+)(\s+\d+)?")


def fail(reason):
    print(f"scan_balance: {reason}")
    print("SCAN BALANCE FAIL")
    return 1


def main(argv):
    if len(argv) != 2 or argv[0] not in CHAINS:
        print(__doc__)
        return 2
    level, path = argv[0], Path(argv[1])
    if not path.is_file():
        return fail(f"no chain report {path}")

    # chain report
    lengths, errors = {}, []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        line = text.strip()
        if not line or line.startswith("#"):
            continue
        match = LINE.fullmatch(line)
        if not match:
            errors.append(f"line {number} not understood: {line}")
            continue
        index, length = int(match[1]), int(match[2])
        if index in lengths:
            errors.append(f"line {number}: chain {index} given twice")
        lengths[index] = length
    expected = CHAINS[level]
    if missing := sorted(set(range(expected)) - lengths.keys()):
        errors.append("missing chains " + " ".join(map(str, missing)))
    if extra := sorted(lengths.keys() - set(range(expected))):
        errors.append(f"chains beyond the {expected} of {level}: " + " ".join(map(str, extra)))
    if empty := sorted(index for index, length in lengths.items() if length == 0):
        errors.append("empty chains " + " ".join(map(str, empty)))
    if errors:
        for error in errors:
            print(f"scan_balance: {error}")
        print("SCAN BALANCE FAIL")
        return 1

    # balance
    mean = sum(lengths.values()) / len(lengths)
    deviation = {index: 100 * abs(length - mean) / mean for index, length in lengths.items()}
    worst = max(deviation, key=deviation.get)
    print(f"{level}: {len(lengths)} chains, {sum(lengths.values())} flip-flops, mean {mean:.1f}, "
          f"shortest {min(lengths.values())}, longest {max(lengths.values())}")
    for index in sorted(index for index in lengths if deviation[index] > MAX_DEV_PCT):
        print(f"chain {index}: {lengths[index]} flip-flops, {deviation[index]:.2f}% from the mean")
    print(f"FIGURE scan_chain_max_dev_pct {deviation[worst]:.3f}")
    if deviation[worst] > MAX_DEV_PCT:
        print(f"SCAN BALANCE FAIL: chain {worst} lies {deviation[worst]:.2f}% from the mean, above {MAX_DEV_PCT:g}%")
        return 1
    print("SCAN BALANCE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
