#!/usr/bin/env bash
# Flat timing of the top with its tiles
#
# usage: scripts/flat_timing.sh [--tile-netlist V] [--tile-spef SPEF] [--top-netlist V]
#          [--top-spef SPEF | --no-top-spef] [--modes "func sleep shift"] [--out DIR]
#          [--annotation-limit N] [--jobs 1|2|4]

set -euo pipefail
cd "$(dirname "$0")/.."

tile_netlist=build/fbc_tile/6_final.v
tile_spef=build/fbc_tile/6_final.spef
top_netlist=build/fbc_top/6_final.v
top_spef=build/fbc_top/6_final.spef
no_top_spef=0
modes="func sleep shift"
out=build/flat_timing
annotation_limit=10
jobs=2

while [[ $# -gt 0 ]]; do
  case "$1" in
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --no-top-spef) no_top_spef=1; shift ;;
    --modes) modes=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --annotation-limit) annotation_limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
  esac
done

if [[ $no_top_spef -eq 1 ]]; then
  top_spef=""
fi

# Check the inputs and tools
missing=0
for file in "$tile_netlist" "$tile_spef" "$top_netlist" ${top_spef:+"$top_spef"} signoff/fbc_top.toml \
  build/kit/fakeregfile_128x64.lib build/kit/fakeram_256x128.lib build/kit/fakeram7_64x21.lib; do
  if [[ ! -r $file ]]; then
    echo "flat_timing: FAIL: missing $file" >&2
    missing=1
  fi
done
for tool in sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "flat_timing: FAIL: $tool is not on the PATH" >&2
    missing=1
  fi
done
if [[ $missing -ne 0 ]]; then
  exit 1
fi

if [[ $no_top_spef -eq 1 ]]; then
  echo "flat_timing: ********************************************************************"
  echo "flat_timing: NOTE: --no-top-spef: the top's nets carry no parasitics, so every top"
  echo "flat_timing: wire, the clock tree's included, is timed as a lumped pin load."
  echo "flat_timing: These figures are for development only and sign nothing off."
  echo "flat_timing: ********************************************************************"
fi

# Take each mode's constraint files from the top's sign-off configuration
mode_sdc() {
  python3 -c '
import sys, tomllib
config = tomllib.load(open("signoff/fbc_top.toml", "rb"))
files = [entry["sdc"] for entry in config["mode"] if entry["name"] == sys.argv[1]]
if not files:
    sys.exit(f"flat_timing: mode {sys.argv[1]} is not in signoff/fbc_top.toml")
print(" ".join(files[0]))' "$1"
}

for mode in $modes; do
  mode_sdc "$mode" > /dev/null
done
if [[ $jobs -lt 1 || $jobs -gt 4 ]]; then
  echo "flat_timing: --jobs takes 1 to 4" >&2
  exit 2
fi

# Time each mode at SS (setup and hold) and FF (hold), one corner a session.
# Sessions run side by side and share the four threads.
threads=$((4 / jobs))
session() {
  local mode=$1 corner=$2 sdc reports start
  sdc=$(mode_sdc "$mode")
  reports=$out/$mode/$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  echo "flat_timing: $mode $corner: sta with $sdc"
  start=$SECONDS
  if ! FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_REPORTS=$reports \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_ANNOTATION_LIMIT=$annotation_limit \
    sta -no_init -no_splash -exit -threads $threads scripts/flat_timing.tcl > "$reports/sta.log" 2>&1; then
    echo "flat_timing: $mode $corner: FAIL: sta stopped after $((SECONDS - start)) s:"
    grep -E "^(Error|flat_timing)" "$reports/sta.log" | tail -3
    return 1
  fi
  grep "^flat_timing" "$reports/sta.log" | tail -1
}
failed=0
running=0
for mode in $modes; do
  for corner in SS FF; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [[ $running -ge $jobs ]]; then
      wait -n || failed=1
      running=$((running - 1))
    fi
  done
done
while [[ $running -gt 0 ]]; do
  wait -n || failed=1
  running=$((running - 1))
done

# Judge the sessions and print the tables
python3 - "$out" "$modes" "$no_top_spef" <<'EOF' || failed=1
import pathlib, sys

out, modes, no_top_spef = sys.argv[1], sys.argv[2].split(), sys.argv[3] == "1"
totals = ["setup_wns", "setup_tns", "setup_violators", "hold_wns", "hold_tns", "hold_violators"]
classes = ["setup_into_tile", "setup_out_of_tile", "setup_in_tile", "setup_top",
           "hold_into_tile", "hold_out_of_tile", "hold_in_tile", "hold_top"]
counts = ["unannotated_tile", "unannotated_top", "partial_tile", "partial_top"]
faults, rows = [], []
for mode in modes:
    for corner in ("SS", "FF"):
        path = pathlib.Path(out, mode, corner, "result.txt")
        result = dict(line.partition(" ")[::2] for line in path.read_text().splitlines()) if path.exists() else {}
        if result.get("complete") != "1":
            faults.append(f"{mode} {corner}: no complete result in {path}")
            continue
        checks = ["unclocked_registers", "check_setup_lines", "unconstrained_tile", "unconstrained_top"]
        needed = [key for key in totals + classes + counts + checks
                  if corner == "SS" or not key.startswith(("setup", "check", "unc"))]
        try:
            figures = {key: None if result[key] == "none" else float(result[key]) for key in needed}
        except (KeyError, ValueError) as error:
            faults.append(f"{mode} {corner}: unparsed result {error} in {path}")
            continue
        for word in ("setup", "hold"):
            if figures.get(f"{word}_wns") is not None and figures[f"{word}_wns"] < 0:
                faults.append(f"{mode} {corner}: {word} slack {figures[word + '_wns']:.1f} ps, "
                              f"{figures[word + '_violators']:.0f} endpoints, TNS {figures[word + '_tns']:.1f} ps")
        if figures.get("unclocked_registers"):
            faults.append(f"{mode} {corner}: {figures['unclocked_registers']:.0f} registers have no clock arrival")
        if figures.get("check_setup_lines"):
            faults.append(f"{mode} {corner}: {figures['check_setup_lines']:.0f} findings in check_setup.txt")
        if figures.get("unconstrained_tile"):
            faults.append(f"{mode} {corner}: {figures['unconstrained_tile']:.0f} unconstrained endpoints in the tiles")
        rows.append((mode, corner, figures, result.get("seconds", "?")))

def show(value):
    return "-" if value is None else f"{value:.0f}" if value == int(value) else f"{value:.1f}"

def table(title, keys, extra):
    print(f"flat_timing: {title}")
    names = ["mode", "corner"] + [key.replace("_", " ") for key in keys] + list(extra)
    widths = [max(8, len(name)) for name in names]
    print("  ".join(name.rjust(width) for name, width in zip(names, widths)))
    for mode, corner, figures, seconds in rows:
        cells = [mode, corner] + [show(figures.get(key)) for key in keys]
        cells += [function(figures, seconds) for function in extra.values()]
        print("  ".join(cell.rjust(width) for cell, width in zip(cells, widths)))

table("worst slack and TNS in ps, and violating endpoints", totals,
      {"unannotated": lambda figures, seconds: show(sum(figures[key] for key in counts)),
       "unconstrained": lambda figures, seconds: "-" if figures.get("unconstrained_tile") is None else
           f"{figures['unconstrained_tile']:.0f}+{figures['unconstrained_top']:.0f}",
       "seconds": lambda figures, seconds: seconds})
table("worst slack in ps by class of path", classes, {})
if no_top_spef:
    print("flat_timing: NOTE: no top SPEF, so the top's wires were not annotated and only the tiles' were held to the limit")
for fault in faults:
    print(f"flat_timing: FAIL: {fault}")
sys.exit(1 if faults else 0)
EOF

if [[ $failed -ne 0 ]]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
