#!/usr/bin/env bash
# Top workload throughput with four subblock buffer entries
#
# Copies the RTL to build/, sets ENTRIES = 4 in the copy of fbc_pkg and runs the
# top workload. Fails unless the run reports at least 32 pixels per cycle.

set -euo pipefail

cd "$(dirname "$0")/.."

work=build/bench/entries4
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# set ENTRIES in the copy only
sed -i -E 's/^( *parameter +int +ENTRIES *= *)[0-9]+;/\14;/' "$work/rtl/fbc_pkg.sv"
if ! grep -Eq '^ *parameter +int +ENTRIES *= *4;' "$work/rtl/fbc_pkg.sv"; then
  echo "could not set ENTRIES = 4 in $work/rtl/fbc_pkg.sv" >&2
  exit 1
fi
echo "running the top workload with ENTRIES = 4 from $work/rtl"

# run the workload on the copy
status=0
RTL_DIR="$work/rtl" BENCH_BUILD="$work" scripts/run_bench.sh top workload || status=$?
log="$work/test=workload.log"
if [ ! -f "$log" ]; then
  echo "FAIL: the workload did not run" >&2
  exit 1
fi
figure=$(sed -n 's/^FIGURE pixels_per_cycle //p' "$log" | tail -1)
if [ -z "$figure" ]; then
  echo "FAIL: the workload printed no pixels_per_cycle" >&2
  exit 1
fi

# judge the figure itself, whatever else the run reported
echo "ENTRIES = 4: pixels_per_cycle $figure (run status $status)"
if awk -v value="$figure" 'BEGIN { exit !(value >= 32.0) }'; then
  echo "PASS: at least 32 pixels per cycle"
else
  echo "FAIL: below 32 pixels per cycle"
  exit 1
fi
