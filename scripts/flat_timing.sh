#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh : flat timing runs in every mode and corner
# ----------------------------------------------------------------------------
set -u

work=${FLAT_WORK:-build/flat}
jobs=${FLAT_JOBS:-4}
modes=${FLAT_MODES:-func shift capture bist}
corners=${FLAT_CORNERS:-slow fast}
timeout=${FLAT_TIMEOUT:-3600}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FLAT TIMING FAIL: $1"
  exit 1
}

command -v sta > /dev/null || fail "sta is not on the PATH"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "FLAT_JOBS must be 1 to 4, not $jobs"
mkdir -p "$work"

# Cell libraries
# The platform builds its lists from the Vt flavours of the design's
# configuration, so they are asked of the flow rather than typed here.
library_list() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$PWD/flow/lsu_top/config.mk" WORK_HOME="$PWD/$work/platform" \
    "print-$1_NLDM_LIB_FILES" | sed -n "s/^$1_NLDM_LIB_FILES: //p"
}
export FLAT_LIBS_slow FLAT_LIBS_fast
FLAT_LIBS_slow=$(library_list WC)
FLAT_LIBS_fast=$(library_list BC)
for corner in $corners; do
  libraries=FLAT_LIBS_$corner
  [ -n "${!libraries:-}" ] || fail "no cell libraries for the $corner corner"
done

# Runs, one session each
run_one() {
  local mode=$1 corner=$2
  local libraries=FLAT_LIBS_$corner
  local stem=$work/${mode}_${corner}
  rm -f "$stem.log" "$stem.rc"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=${!libraries} FLAT_REPORTS=$work \
    timeout "$timeout" sta -no_init -exit scripts/flat_timing.tcl > "$stem.log" 2>&1
  echo $? > "$stem.rc"
}
export -f run_one
export work timeout

for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"'

# Summary
# A run passes only on its own PASS line with a zero exit status, so a
# crash, a time-out or a missing line fails.
for mode in $modes; do
  for corner in $corners; do
    stem=$work/${mode}_${corner}
    rc=$(cat "$stem.rc" 2>/dev/null || echo none)
    grep -E "^FLAT $mode $corner (setup|boundary) " "$stem.log" || echo "FLAT $mode $corner: no slack line"
    verdict=$(grep -E "^FLAT $mode $corner (PASS|FAIL)" "$stem.log" | tail -1)
    if [ "$verdict" != "FLAT $mode $corner PASS" ] || [ "$rc" != 0 ]; then
      [ "$rc" = 124 ] && verdict="FLAT $mode $corner FAIL: timed out after $timeout s"
      echo "${verdict:-FLAT $mode $corner FAIL: no verdict, exit status $rc}"
      echo "  log: $stem.log"
    fi
  done
done | tee "$work/summary.txt"

if grep -qE "FAIL|no slack line" "$work/summary.txt"; then
  echo "FLAT TIMING FAIL" | tee -a "$work/summary.txt"
  exit 1
fi
echo "FLAT TIMING PASS" | tee -a "$work/summary.txt"
