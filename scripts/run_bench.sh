#!/usr/bin/env bash
# Build and run a testbench in Verilator
#
# usage: scripts/run_bench.sh tile|top [RUN ...] [-- EXTRA_PLUSARGS]
#        RTL_DIR=build/x/rtl scripts/run_bench.sh top workload
#        BENCH_DEFINES=-DFBC_TB_INTERNAL_CHECKS scripts/run_bench.sh top regrace

set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

bench=${1:-}
shift || true
case "$bench" in
  tile | top) ;;
  *)
    echo "usage: $0 tile|top [RUN ...] [-- PLUSARGS]" >&2
    exit 2
    ;;
esac

# the runs, as the sign-off configuration gives them
mapfile -t all < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "designs/fbc_${bench}.json")
if [ ${#all[@]} -eq 0 ]; then
  echo "no bench runs in designs/fbc_${bench}.json" >&2
  exit 2
fi

# pick runs by test name, all when none is named
names=()
extra=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    extra=("$@")
    break
  fi
  names+=("$1")
  shift
done
period=0.888
runs=()
for run in "${all[@]}"; do
  if [ ${#names[@]} -eq 0 ]; then
    runs+=("$run")
    continue
  fi
  for name in "${names[@]}"; do
    case " $run " in
      *" +test=$name "*) runs+=("$run") ;;
    esac
  done
done
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run matches: ${names[*]}" >&2
  exit 2
fi

# sources: the package first, then the rest of the RTL, the models and the bench
rtl_dir=${RTL_DIR:-rtl}
sources=("$rtl_dir/fbc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/fbc_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/*.v tb/fbc_ref_pkg.sv "tb/fbc_${bench}_tb.sv")

# kit gates that the RTL instantiates (the clamps) come from the kit's own models
kit_cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# build
build=${BENCH_BUILD:-build/bench/$bench}
mkdir -p "$build"
echo "building fbc_${bench}_tb in $build"
read -r -a defines <<< "${BENCH_DEFINES:-}"
if ! verilator --binary --timing -Wno-fatal -j 2 --top-module "fbc_${bench}_tb" "${defines[@]}" \
    --Mdir "$build/obj_dir" -o "V$bench" "${sources[@]}" -v "$kit_cells" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20 >&2
  echo "build failed, see $build/build.log" >&2
  exit 1
fi

# run each entry from the project root, with the period added last as signoff does
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj_dir/V$bench" $run "${extra[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep 'BENCH FAIL' "$log" | head -3 | sed 's/^/    /' || true
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'fbc_%s_tb: %d runs, %d failed, %.1f s in all\n' "$bench" "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
