# Top pin placement

import re
import sys

import odb

database_in, database_out, order_file = sys.argv[1:4]

LANES = 8
SIGNAL_LAYER = "M7"
OPEN_LAYER = "M5"
PIN_LENGTH = 0.256
# Keep pins a global-routing cell (0.57 um) clear of the M7 straps. The
# router counts almost no capacity in a cell that a strap crosses, so pins in
# such cells had been routed sideways to the channels along the die's edge.
STRAP_CLEARANCE = 0.6

db = odb.dbDatabase.create()
odb.read_db(db, database_in)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


def bit_key(name):
    found = re.search(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(found.group(1)) if found else -1)


terms = {term.getName(): term for term in block.getBTerms()
         if term.getSigType() not in ("POWER", "GROUND")}


def group(pattern, fields):
    names = []
    for field in fields:
        matched = sorted((name for name in terms if re.fullmatch(pattern.format(field=field), name)), key=bit_key)
        names += matched
    return names


# Find the tiles and the east block
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "fbc_tile":
        lane = int(re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName()).group(1))
        tiles[lane] = inst.getBBox()
east_x = max(box.xMax() for box in tiles.values())
print(f"Tiles found: {len(tiles)}, east block from x = {um(east_x):.3f} um")


# Tracks of a vertical layer that keep clear of the supply straps on it
def free_tracks(layer_name, x_low, x_high):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = [x for x in grid.getGridX() if x_low <= x <= x_high]
    half = layer.getWidth() // 2
    clearance = int(STRAP_CLEARANCE * dbu)
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                straps.append((box.xMin() - clearance - half, box.xMax() + clearance + half))
    return [x for x in positions if not any(low < x < high for low, high in straps)]


# Spread names over a list of tracks at every other track at least
def spread(names, tracks):
    if not names:
        return []
    usable = tracks[::2]
    if len(usable) < len(names):
        raise SystemExit(f"only {len(usable)} free tracks for {len(names)} pins")
    step = len(usable) / len(names)
    return [(name, usable[int(index * step + step / 2)]) for index, name in enumerate(names)]


def place(name, layer_name, x, edge):
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    length = int(PIN_LENGTH * dbu)
    term = terms.pop(name)
    pin = odb.dbBPin_create(term)
    if edge == "south":
        odb.dbBox_create(pin, layer, x - half, die.yMin(), x + half, die.yMin() + length)
    else:
        odb.dbBox_create(pin, layer, x - half, die.yMax() - length, x + half, die.yMax())
    pin.setPlacementStatus("FIRM")


south = []

# Lanes: each column carries its two lanes on M7 between the straps, even lane to the west
quad_fields = ["valid", "ready", r"pos\[\d+\]", r"data\[\d+\]"]
body_fields = ["valid", "ready", "last", r"strobe\[\d+\]", r"addr\[\d+\]", r"data\[\d+\]"]
for column in range(LANES // 2):
    box = tiles[2 * column]
    middle = (box.xMin() + box.xMax()) // 2
    for lane, (low, high) in ((2 * column, (box.xMin(), middle)), (2 * column + 1, (middle, box.xMax()))):
        names = group(rf"quad{lane}_{{field}}", quad_fields) + group(rf"body{lane}_{{field}}", body_fields)
        south += [(name, SIGNAL_LAYER, x) for name, x in spread(names, free_tracks(SIGNAL_LAYER, low, high))]
    print(f"Column {column}: lanes {2 * column} and {2 * column + 1} placed")

# Core clock and reset on M5 in the middle channel, which has no tile under it
channel_low = tiles[2].xMax()
channel_high = tiles[4].xMin()
core_pins = spread(["clk_core", "rst_core_n"], free_tracks(OPEN_LAYER, channel_low, channel_high))
south += [(name, OPEN_LAYER, x) for name, x in core_pins]

# Header lines on M5 over the east block
header = group(r"hdr_{field}", ["valid", "ready", "last", "strobe", r"addr\[\d+\]", r"data\[\d+\]"])
south += [(name, OPEN_LAYER, x) for name, x in spread(header, free_tracks(OPEN_LAYER, east_x, die.xMax()))]

for name, layer_name, x in south:
    place(name, layer_name, x, "south")

# North edge over the east block: register port, power handshake, test
north_fields = ["clk_reg", "rst_reg_n", "reg_req", "reg_we", r"reg_addr\[\d+\]", r"reg_wdata\[\d+\]", "reg_ack",
                r"reg_rdata\[\d+\]", "pwr_sleep_req", "pwr_good", "pwr_sleep_ack", "pwr_off_req", "scan_en",
                "test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]
north = group("{field}", north_fields)
for name, x in spread(north, free_tracks(OPEN_LAYER, east_x, die.xMax())):
    place(name, OPEN_LAYER, x, "north")
print(f"Placed {len(south)} south and {len(north)} north pins")

if terms:
    raise SystemExit(f"pins without a place: {sorted(terms)[:10]}")

# Write the crossbar's lane order, west to east
with open(order_file, "w") as order:
    order.write("# Generated by flow/top/pins.py: south edge pins of fbc_top, west to east (name, layer, x in um)\n")
    for name, layer_name, x in sorted(south, key=lambda entry: entry[2]):
        order.write(f"{name} {layer_name} {um(x):.3f}\n")

odb.write_db(db, database_out)
