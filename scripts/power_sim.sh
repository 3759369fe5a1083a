#!/usr/bin/env bash
# Four-state power simulation of fbc_top in Icarus Verilog
#
# usage: scripts/power_sim.sh [RUN ...] [--bypass-clamp] [-- PLUSARGS]
#        RTL_DIR=build/x/rtl scripts/power_sim.sh

set -euo pipefail

cd "$(dirname "$0")/.."

build=build/power_sim
rtl_dir=${RTL_DIR:-rtl}
all_runs=(frame early_wake rail_fault lost_rail core_reset reset)
runs=()
extra=()
bypass=0
while [ $# -gt 0 ]; do
  case "$1" in
    frame | early_wake | rail_fault | lost_rail | core_reset | reset) runs+=("$1") ;;
    --bypass-clamp) bypass=1 ;;
    --)
      shift
      extra=("$@")
      break
      ;;
    *)
      echo "usage: $0 [${all_runs[*]}] [--bypass-clamp] [-- PLUSARGS]" >&2
      exit 2
      ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${all_runs[@]}")
fi
mkdir -p "$build"
start=$(date +%s)

# stop with a verdict line on any failure
finish() {
  local verdict=$1
  local note=$2
  echo "power_sim: $verdict, $note, $(($(date +%s) - start)) s"
  [ "$verdict" = PASS ]
}

for tool in iverilog vvp yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    finish FAIL "$tool is not installed"
    exit 1
  fi
done

# kit cell models for the clamp AND gates and the clock gates
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
kit_models=("$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    finish FAIL "kit cell model $model not found (FLOW_HOME)"
    exit 1
  fi
done

# Copy the RTL with the clamp gate of tile output bit 1 (body_valid) opened,
# to show that the bench catches a leaking clamp
if [ "$bypass" -eq 1 ]; then
  rm -rf "$build/rtl_bypass"
  cp -r "$rtl_dir" "$build/rtl_bypass"
  rtl_dir=$build/rtl_bypass
  sed -i -e 's/^\(\s*\)for (genvar bit_index.*begin : g_gate$/&\n\1  localparam logic BYPASS = bit_index == 1;/' \
    -e 's/^\(\s*\)\.B (pass)/\1.B (pass || BYPASS)/' "$rtl_dir/fbc_clamp.sv"
  if ! grep -q "pass || BYPASS" "$rtl_dir/fbc_clamp.sv" || ! grep -q "BYPASS = bit_index == 1" "$rtl_dir/fbc_clamp.sv"; then
    finish FAIL "could not open a clamp gate in the copy"
    exit 1
  fi
  echo "clamp gate of tile output bit 1 opened in $rtl_dir/fbc_clamp.sv"
fi

sources=("$rtl_dir/fbc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/fbc_pkg.sv" ] || sources+=("$file")
done

# list the flops of the design from its netlist
echo "listing flops with yosys"
cat > "$build/cells.v" << 'EOF'
(* blackbox *) module AND2x2_ASAP7_75t_R (output Y, input A, input B); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
EOF
if ! yosys -q -l "$build/flops.log" -p "read_verilog -lib $build/cells.v tb/models/fake*.v;
    read_slang --keep-hierarchy --ignore-assertions --top fbc_top ${sources[*]};
    hierarchy -top fbc_top; proc; opt_expr; opt_clean; opt_dff; write_json $build/flops.json" > /dev/null 2>&1; then
  grep -iE 'error' "$build/flops.log" | head -5 >&2 || true
  finish FAIL "yosys could not read the RTL, see $build/flops.log"
  exit 1
fi

# Write the flop table for the bench: every always-on flop bit with its reset,
# and every tile register and memory to fill with unknowns when the rail drops
python3 - "$build/flops.json" "$build/power_flops.svh" "$rtl_dir" << 'EOF'
import glob
import json
import os
import re
import sys

netlist = json.load(open(sys.argv[1]))
tile_path = re.compile(r"^fbc_top\.g_lane\[(\d+)\]\.u_tile(\.|$)")

# unpacked arrays, declared one to a line, which are filled element by element
unpacked = set()
declaration = re.compile(r"^\s*(?:input\s+|output\s+)?logic\s*(?:\[[^]]*\]\s*)*(\w+)\s*\[[^]:]+\]")
for source in glob.glob(os.path.join(sys.argv[3], "*.sv")):
    module = os.path.basename(source)[:-3]
    for line in open(source):
        match = declaration.match(line)
        if match:
            unpacked.add((module, match.group(1)))

sram_read_ports = {"fakeregfile_128x64": "rdata_out", "fakeram_256x128": "rd_out", "fakeram7_64x21": "rd_out"}
signals = []
tile_registers = {}
tile_memories = {}
unnamed = 0
for module_name, module in sorted(netlist["modules"].items()):
    if module_name == "fbc_top":
        path = "fbc_top"
    elif "$fbc_top" in module_name:
        path = module_name.split("$", 1)[1]
    else:
        continue
    scope = "dut" + path[len("fbc_top"):]
    tile = tile_path.match(path)
    ports = set(module.get("ports", {}))
    nets = module["netnames"]

    # name each bit by a variable rather than a port alias where it can
    owners = {}
    for net_name, net in nets.items():
        if net.get("hide_name") or "$" in net_name:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                owners.setdefault(bit, []).append(net_name)

    # Prefer a variable to a port alias, and the narrowest name, because an
    # unpacked array that only collects flops by assignment is wider
    def rank(name):
        return (name in ports, len(nets[name]["bits"]), name)

    def is_unpacked(name):
        return (module_name.split("$")[0], name.split(".")[-1]) in unpacked

    # a flop counts as reset when the module's reset port clears it
    reset_bits = set()
    for port_name in ports:
        if port_name.endswith("rst_n"):
            reset_bits.update(nets[port_name]["bits"])

    flops = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if not kind.startswith("$") or "dff" not in kind:
            continue
        clear = cell["connections"].get("SRST", cell["connections"].get("ARST", []))
        has_reset = len(clear) == 1 and clear[0] in reset_bits
        for bit in cell["connections"]["Q"]:
            names = owners.get(bit)
            if not names:
                unnamed += 1
                continue
            name = min(names, key=rank)
            position = nets[name]["bits"].index(bit)
            flops.setdefault(name, {})[position] = has_reset

    if tile:
        lane = int(tile.group(1))
        for name in sorted(flops):
            tile_registers.setdefault(lane, []).append((f"{scope}.{name}", is_unpacked(name)))
        for cell in module["cells"].values():
            if cell["type"] != "$memwr_v2" or not int(cell["parameters"]["CLK_ENABLE"], 2):
                continue
            memory_name = cell["parameters"]["MEMID"].lstrip("\\")
            memory = module["memories"][memory_name]
            entry = (f"{scope}.{memory_name}", int(memory.get("start_offset", 0)), int(memory["size"]))
            if entry not in tile_memories.setdefault(lane, []):
                tile_memories[lane].append(entry)
        continue
    for name in sorted(flops):
        if is_unpacked(name):
            sys.exit(f"always-on unpacked array {scope}.{name} is not handled")
        signals.append((f"{scope}.{name}", len(nets[name]["bits"]), flops[name]))

    # the read registers of the SRAM macro models, which have no reset
    for cell_name, cell in sorted(module["cells"].items()):
        read_port = sram_read_ports.get(cell["type"])
        if read_port:
            width = len(cell["connections"][read_port])
            signals.append((f"{scope}.{cell_name}.{read_port}", width, dict.fromkeys(range(width), False)))

if unnamed:
    sys.exit(f"{unnamed} flop bits have no name")

offset = 0
flop_mask = 0
reset_mask = 0
table = []
for path, width, bits in signals:
    for position, has_reset in bits.items():
        flop_mask |= 1 << (offset + position)
        if has_reset:
            reset_mask |= 1 << (offset + position)
    table.append((path, offset, width))
    offset += width
total = offset

with open(sys.argv[2], "w") as out:
    out.write("// Flop table of fbc_top, written by scripts/power_sim.sh\n\n")
    out.write(f"localparam int FLOP_BITS = {total};\n")
    out.write(f"localparam int FLOP_SIGNALS = {len(table)};\n")
    out.write(f"localparam bit [FLOP_BITS-1:0] FLOP_MASK = {total}'h{flop_mask:x};\n")
    out.write(f"localparam bit [FLOP_BITS-1:0] RESET_MASK = {total}'h{reset_mask:x};\n\n")
    out.write("string flop_path [FLOP_SIGNALS];\n")
    out.write("int flop_offset [FLOP_SIGNALS];\n\n")

    out.write("task automatic load_flop_table();\n")
    for index, (path, offset, width) in enumerate(table):
        out.write(f'  flop_path[{index}] = "{path[4:]}";\n')
        out.write(f"  flop_offset[{index}] = {offset};\n")
    out.write("endtask\n\n")

    out.write("task automatic sample_flops(output bit [FLOP_BITS-1:0] known);\n")
    out.write("  bit [FLOP_BITS-1:0] plain;\n")
    out.write("  bit [FLOP_BITS-1:0] inverted;\n")
    for path, offset, width in table:
        out.write(f"  plain[{offset} +: {width}] = {path};\n")
        out.write(f"  inverted[{offset} +: {width}] = ~{path};\n")
    out.write("  known = plain ^ inverted;\n")
    out.write("endtask\n\n")

    out.write("task automatic fill_tile_unknown(input int lane);\n")
    out.write("  case (lane)\n")
    for lane in sorted(tile_registers):
        out.write(f"    {lane}: begin\n")
        for path, element_wise in tile_registers[lane]:
            if element_wise:
                out.write(f"      for (int index = 0; index < $size({path}); index++) {path}[index] = 'x;\n")
            else:
                out.write(f"      {path} = 'x;\n")
        for path, first, size in tile_memories.get(lane, []):
            out.write(f"      for (int index = {first}; index < {first + size}; index++) {path}[index] = 'x;\n")
        out.write("    end\n")
    out.write("    default: ;\n")
    out.write("  endcase\n")
    out.write("endtask\n")

tile_count = sum(len(registers) for registers in tile_registers.values())
memory_count = sum(len(memories) for memories in tile_memories.values())
print(f"{bin(flop_mask).count('1')} always-on flop bits in {len(table)} signals, "
      f"{bin(reset_mask).count('1')} with a reset; {tile_count} tile registers and {memory_count} tile memories")
EOF

# build
echo "building fbc_power_tb in $build"
if ! iverilog -g2012 -o "$build/fbc_power_tb.vvp" -s fbc_power_tb -I "$build" \
    "${sources[@]}" tb/models/fake*.v -l "${kit_models[0]}" -l "${kit_models[1]}" \
    tb/fbc_power_tb.sv > "$build/build.log" 2>&1; then
  grep -E 'error|Error' "$build/build.log" | head -20 >&2 || true
  finish FAIL "build failed, see $build/build.log"
  exit 1
fi

# run each mode from the project root, its progress shown as it runs
failed=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  run_start=$(date +%s)
  echo "running +mode=$run"
  timeout 600 vvp -n "$build/fbc_power_tb.vvp" "+mode=$run" "${extra[@]}" 2>&1 | tee "$log" | sed 's/^/  /' || true
  seconds=$(($(date +%s) - run_start))
  last=$(grep -v -e '^$' -e 'finish called' "$log" | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$run: PASS in $seconds s"
  else
    echo "$run: FAIL in $seconds s, see $log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  finish FAIL "$failed of ${#runs[@]} runs failed"
  exit 1
fi
finish PASS "${#runs[@]} runs"
