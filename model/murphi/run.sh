#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : build and check the Murphi protocol models
# ----------------------------------------------------------------------------
# Usage: run.sh [BUILD_DIR] [MODEL.m ...]
# With no model given, every model in this folder is checked.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/model}
shift || true
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here/desc_cache.m" "$here/staging.m")
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MODEL FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build" || { echo "MODEL FAIL: cannot create $build"; exit 1; }

failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$build/$name.log"

  # The descriptor model always has an enabled move, so its progress is
  # checked by its liveness property instead of stuttering detection.
  case "$name" in
    desc_cache*) deadlock=stuck ;;
    *)           deadlock=stuttering ;;
  esac

  if [ ! -f "$model" ]; then
    echo "MODEL FAIL $name: file not found"
    failed=1
    continue
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
       --pack-state off --output "$build/$name.c" "$model" > "$log" 2>&1; then
    echo "MODEL FAIL $name: rumur failed, see $log"
    failed=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "MODEL FAIL $name: C build failed, see $log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" >> "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "MODEL FAIL $name: time-out after $limit s"
    failed=1
  elif [ "$status" -ne 0 ]; then
    echo "MODEL FAIL $name: exit status $status after $seconds s, see $log"
    grep -m 1 -A 2 'error trace for\|violated\|not hit\|deadlock' "$log"
    failed=1
  elif ! grep -q 'No error found' "$log" || grep -q 'not hit' "$log" || [ -z "$states" ]; then
    echo "MODEL FAIL $name: no complete result in $log"
    failed=1
  else
    echo "MODEL PASS $name: $states states in $seconds s"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "MODEL FAIL"
  exit 1
fi
echo "MODEL PASS"
