#!/usr/bin/env bash
# Flat clock skew at the port registers of the top and its tiles
#
# usage: scripts/clock_skew.sh [--tile-netlist V] [--tile-spef SPEF] [--top-netlist V]
#          [--top-spef SPEF | --no-top-spef] [--corners "SS FF"] [--limit-ps PS] [--out DIR]

set -euo pipefail
cd "$(dirname "$0")/.."

tile_netlist=build/fbc_tile/6_final.v
tile_spef=build/fbc_tile/6_final.spef
top_netlist=build/fbc_top/6_final.v
top_spef=build/fbc_top/6_final.spef
no_top_spef=0
corners="SS FF"
limit_ps=""
out=build/flat_timing/skew
annotation_limit=10

while [[ $# -gt 0 ]]; do
  case "$1" in
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --no-top-spef) no_top_spef=1; shift ;;
    --corners) corners=$2; shift 2 ;;
    --limit-ps) limit_ps=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "clock_skew: unknown option $1" >&2; exit 2 ;;
  esac
done

if [[ -n $limit_ps && ! $limit_ps =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "clock_skew: --limit-ps takes a number of ps" >&2
  exit 2
fi

if [[ $no_top_spef -eq 1 ]]; then
  top_spef=""
fi

# Check the inputs and tools
missing=0
for file in "$tile_netlist" "$tile_spef" "$top_netlist" ${top_spef:+"$top_spef"} \
  build/kit/fakeregfile_128x64.lib build/kit/fakeram_256x128.lib build/kit/fakeram7_64x21.lib; do
  if [[ ! -r $file ]]; then
    echo "clock_skew: FAIL: missing $file" >&2
    missing=1
  fi
done
for tool in sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "clock_skew: FAIL: $tool is not on the PATH" >&2
    missing=1
  fi
done
if [[ $missing -ne 0 ]]; then
  exit 1
fi

if [[ $no_top_spef -eq 1 ]]; then
  echo "clock_skew: ********************************************************************"
  echo "clock_skew: NOTE: --no-top-spef: the top's clock wires carry no parasitics, so its"
  echo "clock_skew: arrivals are too early. These figures are for development only."
  echo "clock_skew: ********************************************************************"
fi

# Measure each corner in a session of its own, in the functional mode
failed=0
for corner in $corners; do
  reports=$out/$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  echo "clock_skew: func $corner: sta"
  start=$SECONDS
  if ! FLAT_MODE=func FLAT_CORNER=$corner FLAT_SDC=flow/constraints/fbc_top_func.sdc FLAT_REPORTS=$reports \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_ANNOTATION_LIMIT=$annotation_limit \
    sta -no_init -no_splash -exit -threads 4 scripts/clock_skew.tcl > "$reports/sta.log" 2>&1; then
    echo "clock_skew: func $corner: FAIL: sta stopped after $((SECONDS - start)) s:" >&2
    grep -E "^(Error|clock_skew)" "$reports/sta.log" | tail -5 >&2 || tail -5 "$reports/sta.log" >&2
    failed=1
    continue
  fi
  grep "^clock_skew" "$reports/sta.log" | tail -1
done

# Judge the port skew against sign-off's bar for ASAP7, 5% of the period or
# 30 ps, whichever is larger. A limit given here may only tighten it.
python3 - "$out" "$corners" "$limit_ps" <<'EOF' || failed=1
import pathlib, sys

out, corners, given = sys.argv[1], sys.argv[2].split(), sys.argv[3]
groups = ["all", "top_all", "tile_all", "top_boundary", "tile_port", "crossbar_port"]
faults = []
for corner in corners:
    path = pathlib.Path(out, corner, "result.txt")
    result = dict(line.partition(" ")[::2] for line in path.read_text().splitlines()) if path.exists() else {}
    if result.get("complete") != "1":
        faults.append(f"{corner}: no complete result in {path}")
        continue
    try:
        period = float(result["period"])
        skew = float(result["port_skew"])
        stats = {group: [float(result[f"{group}_{key}"]) for key in ("count", "min", "max", "mean", "skew")] for group in groups}
        offset, pair = float(result["boundary_mean_offset"]), float(result["boundary_worst_pair"])
    except (KeyError, ValueError) as error:
        faults.append(f"{corner}: unparsed result {error} in {path}")
        continue
    bar = max(0.05 * period, 30.0)
    if given:
        if float(given) > bar:
            faults.append(f"{corner}: a limit of {given} ps would loosen sign-off's {bar:.1f} ps")
        bar = min(bar, float(given))
    print(f"clock_skew: func {corner}: core_clk arrival in ps")
    print(f"{'group':<14} {'registers':>9} {'min':>9} {'max':>9} {'mean':>9} {'skew':>9}")
    for group in groups:
        count, least, most, mean, spread = stats[group]
        print(f"{group:<14} {count:>9.0f} {least:>9.1f} {most:>9.1f} {mean:>9.1f} {spread:>9.1f}")
    print(f"clock_skew: func {corner}: tile port registers against the top's boundary registers: "
          f"mean {offset:+.1f} ps, worst pair {pair:.1f} ps")
    print(f"clock_skew: func {corner}: port skew {skew:.1f} ps at {result.get('port_skew_register', '?')}, limit {bar:.1f} ps")
    if skew > bar:
        faults.append(f"{corner}: port skew {skew:.1f} ps over the limit of {bar:.1f} ps")
for fault in faults:
    print(f"clock_skew: FAIL: {fault}")
sys.exit(1 if faults else 0)
EOF

if [[ $failed -ne 0 ]]; then
  echo "clock_skew: FAIL"
  exit 1
fi
echo "clock_skew: PASS"
