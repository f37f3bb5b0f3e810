#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift_sim.sh : gate-level shift test of every scan chain
# ------------------------------------------------------------------------------
set -u

usage() {
  cat <<'EOF'
usage: scan_shift_sim.sh TOP CHAINS.txt NETLIST.v [NETLIST.v ...] [--stub MODEL.sv ...]

Shifts a known pattern through every scan chain of a level's final netlist in
Icarus, with test_mode and scan_en at 1 and every clock pin on one 10 ns shift
clock, and compares each scan_out with it once the chain's length has passed.
scan_in changes at the falling edge, and scan_out is compared a quarter period
later, so that chains ending in a lockup latch or in a flip-flop both read.

Inputs from the flow:
  TOP          the netlist's top module (lsu_top or lsu_part)
  CHAINS.txt   the chain description that flow/scripts/scan_trace.tcl
               writes, one line per chain:
                 chain <index> <length> <inversions>
               index names scan_in[index] and scan_out[index], length is the
               number of shift cycles from scan_in to scan_out, and
               inversions is the number of inverting elements on the chain:
               one for every scan flip-flop, whose only output is QN, and one
               for every inverter. Lockup latches add no cycle, and neither
               does a falling-edge flip-flop right behind a rising-edge one
               of its own clock, because it holds the same bit
  NETLIST.v    the final netlists; lsu_top needs its own and lsu_part's
  --stub FILE  a model of a macro, reduced to its module header, because
               macros hold no scan cell

Cell models come from $FLOW_HOME/platforms/asap7/verilog/stdcell/ through
scripts/kit_cells.py, with a 10 ps clock-to-output delay on flip-flops and
latches. Work folder: $SCAN_SHIFT_WORK (default build/scripts/scan_shift/TOP).
Time-out: $SCAN_SHIFT_TIMEOUT seconds (default 3600). Prints SCAN SHIFT PASS,
or SCAN SHIFT FAIL with exit 1.
EOF
}

fail() {
  echo "scan_shift_sim: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# ==============================================================================
# Arguments
# ==============================================================================
if [ $# -lt 3 ] || [ "$1" = "-h" ] || [ "$1" = "--help" ]; then
  usage
  exit 2
fi

top=$1
chains=$2
shift 2
netlists=()
models=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--stub" ]; then
    [ $# -ge 2 ] || fail "--stub needs a file"
    models+=("$2")
    shift 2
  else
    netlists+=("$1")
    shift
  fi
done

scripts=$(dirname "$0")
bench=tests/scan/scan_shift_tb.sv
work=${SCAN_SHIFT_WORK:-build/scripts/scan_shift/$top}
limit=${SCAN_SHIFT_TIMEOUT:-3600}

for file in "$chains" "$bench" "${netlists[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/shift.vvp" "$work/scan_dut.svh" "$work/kit_cells.v"

# ==============================================================================
# Macro stubs
# ==============================================================================
stubs=()
for model in "${models[@]}"; do
  stub=$work/stub_$(basename "$model" | sed 's/\.s\?v$//').v
  awk '/^[[:space:]]*module[[:space:]]/ { keep = 1 }
       keep { print }
       keep && /\);/ { print "endmodule"; keep = 0 }' "$model" > "$stub"
  grep -q '^endmodule' "$stub" || fail "no module header in $model"
  stubs+=("$stub")
done

# ==============================================================================
# Bench include and cell models
# ==============================================================================
count=$(python3 "$scripts/scan_dut.py" "$top" "$chains" "$work/scan_dut.svh" "${netlists[@]}") \
  || fail "no bench include for $top: $count"
python3 "$scripts/kit_cells.py" "$work/kit_cells.v" "${netlists[@]}" --flop-delay \
  || fail "no cell models"

# ==============================================================================
# Compile and run
# ==============================================================================
iverilog -g2012 -DSCAN_CHAINS="$count" -I "$work" -o "$work/shift.vvp" -s scan_shift_tb \
  "${netlists[@]}" "${stubs[@]}" "$work/kit_cells.v" "$bench" > "$work/iverilog.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$work/shift.vvp" ]; then
  cat "$work/iverilog.log"
  fail "Icarus did not compile $top"
fi

timeout "$limit" vvp -n "$work/shift.vvp" > "$work/vvp.log" 2>&1
status=$?
cat "$work/vvp.log"
[ $status -eq 124 ] && fail "the simulation ran past $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$work/vvp.log")
[ -n "$verdict" ] || fail "the bench printed no verdict"
[ "$verdict" = "SCAN SHIFT PASS" ] || exit 1
exit 0
