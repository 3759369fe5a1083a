#!/usr/bin/env bash
# Scan shift simulation on the gate netlists
#
# usage: scripts/scan_shift.sh [tile|top|all] [--tile NETLIST] [--top NETLIST|ODB] [--two-state-only]

set -euo pipefail

cd "$(dirname "$0")/.."

level=all
tile_netlist=build/fbc_tile/6_final.v
top_netlist=build/fbc_top/6_final.v
four_state=1
while [ $# -gt 0 ]; do
  case "$1" in
    tile | top | all) level=$1 ;;
    --tile)
      tile_netlist=${2:-}
      shift
      ;;
    --top)
      top_netlist=${2:-}
      shift
      ;;
    --two-state-only) four_state=0 ;;
    *)
      echo "usage: $0 [tile|top|all] [--tile NETLIST] [--top NETLIST|ODB] [--two-state-only]" >&2
      exit 2
      ;;
  esac
  shift
done

build=build/scan_shift
threads=4
mkdir -p "$build"
start=$(date +%s)

# stop with a verdict line on any failure
finish() {
  local verdict=$1
  local note=$2
  echo "scan_shift: $verdict, $note, $(($(date +%s) - start)) s"
  [ "$verdict" = PASS ]
}

fail() {
  finish FAIL "$1"
  exit 1
}

for tool in yosys python3 verilator iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# kit Liberty of the three flavors, read for the cell functions only
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "kit Liberty $lib not found (FLOW_HOME)"
done

macro_models=(tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_64x21.v)
bench_files=(rtl/fbc_pkg.sv tb/scan/scan_chain_check.sv tb/scan/scan_icg.v)

# Write the top netlist from a database, without its physical cells
if [[ "$top_netlist" == *.odb ]] && [ "$level" != tile ]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  [ -f "$top_netlist" ] || fail "$top_netlist not found"
  echo "writing the top netlist from $top_netlist"
  cat > "$build/write_netlist.tcl" << EOF
read_db $top_netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $build/fbc_top_from_db.v
EOF
  openroad -no_init -exit -threads "$threads" "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $build/write_netlist.log"
  top_netlist=$build/fbc_top_from_db.v
fi

# pass a run only on a PASS verdict and no FAIL line
passed() {
  [ "$(grep -E '^SCAN (PASS|FAIL)' "$1" | tail -1 | cut -d: -f1)" = "SCAN PASS" ] && ! grep -q '^SCAN FAIL' "$1"
}

run_level() {
  local level=$1
  local top=fbc_$level
  local dir=$build/$level
  local netlists=("$tile_netlist")
  local models=()
  if [ "$level" = top ]; then
    netlists+=("$top_netlist")
    models=("${macro_models[@]}")
  fi
  for file in "${netlists[@]}" "${models[@]}" "${bench_files[@]}" "tb/scan/${top}_scan_tb.sv"; do
    [ -f "$file" ] || fail "$level: $file not found"
  done
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "$level: netlists ${netlists[*]}"

  # Give each clock gate master in the netlists the bench's latch model,
  # since the kit's Liberty leaves its function out
  local gates=()
  mapfile -t gates < <(grep -ohE '\bICG\w*_ASAP7_75t_\w+' "${netlists[@]}" | sort -u)
  : > "$dir/clock_gates.v"
  for gate in "${gates[@]}"; do
    cat >> "$dir/clock_gates.v" << EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  scan_icg u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

EOF
  done

  # Model every other cell from its Liberty function, and write the netlist
  # as JSON for the chain trace. Dropping unused wires removes the second
  # state register of each scan flop model, which halves the Icarus run.
  echo "$level: reading the netlists and ${#libs[@]} Liberty files in yosys"
  yosys -q -l "$dir/yosys.log" -p "read_liberty -ignore_miss_func ${libs[*]};
      read_verilog -lib $dir/clock_gates.v ${models[*]};
      read_verilog ${netlists[*]};
      hierarchy -check -top $top;
      write_json $dir/netlist.json;
      select -clear;
      select *_ASAP7_75t_*;
      opt_clean -purge;
      write_verilog -noattr -selected $dir/cells.v" > /dev/null 2>&1 ||
    fail "$level: yosys could not read the netlists, see $dir/yosys.log"

  # Trace every chain for its length and inversion
  python3 tb/scan/scan_chains.py "$dir/netlist.json" "$level" "$dir/chains.args" | tee "$dir/chains.log" ||
    fail "$level: chain trace failed, see $dir/chains.log"
  local plusargs=()
  mapfile -t plusargs < "$dir/chains.args"

  local sources=("${bench_files[@]}" "tb/scan/${top}_scan_tb.sv" "$dir/clock_gates.v" "$dir/cells.v"
    "${models[@]}" "${netlists[@]}")
  local failed=0

  # Shift in Verilator from a random start
  echo "$level: building the Verilator model"
  local build_start=$SECONDS
  verilator --binary -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique --top-module "${top}_scan_tb" -Mdir "$dir/verilator" -o scan_sim \
    "${sources[@]}" > "$dir/verilator_build.log" 2>&1 ||
    fail "$level: Verilator build failed, see $dir/verilator_build.log"
  echo "$level: built in $((SECONDS - build_start)) s, shifting from random flops"
  timeout 600 "$dir/verilator/scan_sim" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" 2>&1 |
    tee "$dir/verilator.log" | sed 's/^/  /' || true
  if ! passed "$dir/verilator.log"; then
    echo "$level: two-state shift FAILED, see $dir/verilator.log"
    failed=1
  fi

  # Shift again in Icarus from unknown flops, so that an output still
  # unknown after the flush is seen. A short window keeps the run down.
  if [ "$four_state" -eq 1 ]; then
    echo "$level: building the Icarus model"
    iverilog -g2012 -o "$dir/scan_sim.vvp" -s "${top}_scan_tb" "${sources[@]}" > "$dir/icarus_build.log" 2>&1 ||
      fail "$level: Icarus build failed, see $dir/icarus_build.log"
    echo "$level: shifting from unknown flops"
    timeout 3600 vvp -n "$dir/scan_sim.vvp" +window=64 "${plusargs[@]}" 2>&1 |
      tee "$dir/icarus.log" | sed 's/^/  /' || true
    if ! passed "$dir/icarus.log"; then
      echo "$level: four-state shift FAILED, see $dir/icarus.log"
      failed=1
    fi
  fi
  return $failed
}

levels=("$level")
if [ "$level" = all ]; then
  levels=(tile top)
fi
failed=()
for name in "${levels[@]}"; do
  run_level "$name" || failed+=("$name")
done

if [ ${#failed[@]} -ne 0 ]; then
  fail "${failed[*]} failed"
fi
if [ "$four_state" -eq 0 ]; then
  finish PARTIAL "${levels[*]} shifted in two states only, unknown outputs not checked" || exit 1
fi
finish PASS "${levels[*]}"
