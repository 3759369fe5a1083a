# Tile pins on the south edge

import os
import re
import sys

import odb
from openroad import Design, Tech

# West to east, facing the spine. Buses run from bit 0 eastwards, and each
# chain's scan pins sit at the end of the half that holds the chain.
ORDER = [
    "scan_in[0]", "scan_out[0]",
    "sb_data[*]", "sb_beat[*]", "sb_sub[*]", "sb_slot", "sb_tile[*]", "sb_valid", "sb_credit",
    "clk", "rst_n", "scan_en", "idle",
    "hdr_req", "hdr_gnt", "hdr_valid", "hdr_data[*]",
    "body_valid", "body_ready", "body_last", "body_strobe[*]", "body_addr[*]", "body_data[*]",
    "scan_in[1]", "scan_out[1]",
]

# Reach four M5 pitches into the die, well above the layers' minimum area
PIN_DEPTH = 0.192

tech = Tech()
design = Design(tech)
settings = os.environ["SETTINGS"]
design.evalTclString(f"source {settings}")
pin_layers = design.evalTclString("set pin_layers").split()
edge_margin = float(design.evalTclString("set pin_edge_margin"))
order_path = design.evalTclString("set pin_order")
out = os.environ["OUT_DIR"]

design.readDb(f"{out}/2_2_scan.odb")
block = design.getBlock()
db_tech = design.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def bit_key(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# Expand the order into ports
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
names = []
for entry in ORDER:
    if entry.endswith("[*]"):
        stem = entry[:-3]
        bits = sorted((name for name in ports if name.startswith(stem + "[")), key=bit_key)
        if not bits:
            sys.exit(f"pins: no port matches {entry}")
        names.extend(bits)
    elif entry in ports:
        names.append(entry)
    else:
        sys.exit(f"pins: no port {entry}")
missing = sorted(set(ports) - set(names))
if missing or len(names) != len(set(names)):
    sys.exit(f"pins: ports left out of the order: {' '.join(missing)}")

# Spread the pins evenly, alternating layers, each on its nearest free track
span_start = die.xMin() + int(edge_margin * dbu)
span = die.dx() - 2 * int(edge_margin * dbu)
pitch = span / len(names)
depth = int(PIN_DEPTH * dbu)
tracks = {}
used = {}
for name in pin_layers:
    layer = db_tech.findLayer(name)
    tracks[name] = (layer, sorted(block.findTrackGrid(layer).getGridX()))
    used[name] = -10 ** 9

rows = []
for index, name in enumerate(names):
    layer_name = pin_layers[index % len(pin_layers)]
    layer, grid = tracks[layer_name]
    ideal = span_start + (index + 0.5) * pitch
    half = layer.getWidth() // 2
    spacing = 2 * layer.getPitchX()
    candidates = [x for x in grid if x - used[layer_name] >= spacing and x >= span_start]
    x = min(candidates, key=lambda value: abs(value - ideal))
    used[layer_name] = x

    bterm = ports[name]
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x - half, die.yMin(), x + half, die.yMin() + depth)
    bpin.setPlacementStatus("FIRM")
    rows.append((name, layer_name, x))

print(f"pins: {len(names)} pins on the south edge at {pitch / dbu:.3f} um, "
      f"x from {rows[0][2] / dbu:.3f} to {rows[-1][2] / dbu:.3f} um")

# Write the order down for the top
text = "# Written by flow/tile/pins.py: tile pins on the south edge, west to east (name, layer)\n"
text += "".join(f"{name} {layer_name}\n" for name, layer_name, _ in rows)
current = open(order_path).read() if os.path.exists(order_path) else ""
if text != current:
    with open(order_path, "w") as handle:
        handle.write(text)
    print(f"pins: wrote {order_path}")

design.writeDb(f"{out}/2_3_pins.odb")
