# Channels between tiles

import os
import sys
from collections import defaultdict

import odb

LIMIT_UM = 12.0
TILE_MASTER = "fbc_tile"
ROWS = 2
COLUMNS = 4
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 2:
    sys.exit("usage: check_channels.py DATABASE")
database = sys.argv[1]
if not os.path.isfile(database):
    print(f"check_channels: FAILED, no database {database}")
    sys.exit(1)

# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    print(f"check_channels: FAILED, {database} holds no block")
    sys.exit(1)
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / dbu


def overlap(a, b):
    """Box where two (x0, y0, x1, y1) tuples share area, or None."""
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 < x1 and y0 < y1:
        return (x0, y0, x1, y1)
    return None


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def covered_share(area, boxes):
    """Share of a box covered by the union of other boxes."""
    parts = [part for part in (overlap(area, box) for box in boxes) if part]
    xs = sorted({area[0], area[2]} | {part[0] for part in parts} | {part[2] for part in parts})
    ys = sorted({area[1], area[3]} | {part[1] for part in parts} | {part[3] for part in parts})
    covered = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in parts):
                covered += (x1 - x0) * (y1 - y0)
    return covered / ((area[2] - area[0]) * (area[3] - area[1]))


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES)


# Find the tiles
tiles = []
for inst in block.getInsts():
    if inst.getMaster().getName() != TILE_MASTER:
        continue
    if not inst.isPlaced():
        failures.append(f"{inst.getName()} is not placed")
        continue
    tiles.append((inst.getName(), box_of(inst.getBBox())))
print(f"check_channels: {database}: {len(tiles)} tiles")
if len(tiles) != ROWS * COLUMNS:
    failures.append(f"found {len(tiles)} placed tiles, not {ROWS * COLUMNS}")

# Sort the tiles into rows that share a band of y
rows = []
for name, box in sorted(tiles, key=lambda tile: tile[1][1]):
    for row in rows:
        if box[1] < row[0][1][3] and row[0][1][1] < box[3]:
            row.append((name, box))
            break
    else:
        rows.append([(name, box)])
if tiles and [len(row) for row in rows] != [COLUMNS] * ROWS:
    failures.append(f"tiles stand in rows of {[len(row) for row in rows]}, not {ROWS} rows of {COLUMNS}")

# Take each gap between neighbours in a row as a channel
channels = []
for row_index, row in enumerate(rows):
    row.sort(key=lambda tile: tile[1][0])
    for (west, west_box), (east, east_box) in zip(row, row[1:]):
        area = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
        if area[2] <= area[0]:
            failures.append(f"{west} and {east} overlap or abut, with no channel between them")
            continue
        channels.append({"row": row_index, "west": west, "east": east, "area": area})
print(f"check_channels: {len(channels)} channels in {len(rows)} rows")

# Collect hard placement blockages
blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()
             if not blockage.isSoft() and blockage.getMaxDensity() == 0]

# Collect the instances that reach into each channel
for channel in channels:
    channel["cells"] = defaultdict(int)
    channel["physical"] = 0
    channel["wires"] = defaultdict(int)
    channel["nets"] = set()
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getMaster().getName() == TILE_MASTER:
        continue
    box = box_of(inst.getBBox())
    for channel in channels:
        if overlap(box, channel["area"]) is None:
            continue
        if is_physical(inst.getMaster()):
            channel["physical"] += 1
        else:
            channel["cells"][inst.getMaster().getName()] += 1
            if len(channel.setdefault("examples", [])) < 3:
                channel["examples"].append(inst.getName())

# Measure signal wiring through each channel, where the database is routed
routed = False
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
paths = odb.dbWirePathItr()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed = True
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            segment = shape.shape
            if not segment.isSegment():
                continue
            box = (segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax())
            for channel in channels:
                inside = overlap(box, channel["area"])
                if inside:
                    length = max(inside[2] - inside[0], inside[3] - inside[1])
                    channel["wires"][segment.getTechLayer().getName()] += length
                    channel["nets"].add(net.getName())
print(f"check_channels: signal wiring {'read' if routed else 'not present, the database is not routed'}")

# Judge each channel
widest = 0.0
for channel in channels:
    area = channel["area"]
    width = um(area[2] - area[0])
    widest = max(widest, width)
    share = covered_share(area, blockages)
    cells = sum(channel["cells"].values())
    print(f"channel row {channel['row']} {channel['west']} | {channel['east']}: "
          f"x {um(area[0]):.3f} to {um(area[2]):.3f} um, y {um(area[1]):.3f} to {um(area[3]):.3f} um, "
          f"width {width:.3f} um")
    print(f"  hard placement blockage over {100 * share:.1f}%, {cells} cells, "
          f"{channel['physical']} taps, fillers and decaps")
    if routed:
        layers = ", ".join(f"{name} {um(length):.1f} um" for name, length in sorted(channel["wires"].items()))
        print(f"  {len(channel['nets'])} signal nets routed through ({layers or 'no wire'})")
    name = f"channel {channel['west']} | {channel['east']}"
    if width > LIMIT_UM:
        failures.append(f"{name} is {width:.3f} um wide, above {LIMIT_UM} um")
    if share < 1.0:
        failures.append(f"{name} is {100 * share:.1f}% under a hard placement blockage")
    if cells:
        masters = ", ".join(f"{master} {count}" for master, count in sorted(channel["cells"].items()))
        failures.append(f"{name} holds {cells} cells ({masters}), such as {', '.join(channel['examples'])}")

# Give the verdict
for failure in failures:
    print(f"check_channels: {failure}")
if failures or not channels:
    print(f"check_channels: FAILED ({len(failures)} listed above, {len(channels)} channels)")
    sys.exit(1)
print(f"check_channels: PASS, {len(channels)} channels, widest {widest:.3f} um of {LIMIT_UM} um, "
      f"no cell but taps, fillers and decaps")
