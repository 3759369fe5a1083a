# Hand-off pin orders

import os
import re
import sys
from collections import defaultdict

import odb

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TILE_ORDER = os.path.join(ROOT, "flow/tile/pin_order.txt")
TOP_ORDER = os.path.join(ROOT, "flow/top/south_pin_order.txt")
LANES = 8

# North tiles are placed R0, so the edge that faces the spine is the tile's own south edge
LEVELS = {
    "top": {"design": "fbc_top", "edge": "south", "order": TOP_ORDER},
    "tile": {"design": "fbc_tile", "edge": "south", "order": TILE_ORDER},
}

if len(sys.argv) != 4 or sys.argv[2] not in LEVELS:
    sys.exit("usage: pin_orders.py DATABASE top|tile OUTPUT")
database, level, output = sys.argv[1:4]
setup = LEVELS[level]
problems = []


def fail_now(message):
    print(f"pin_orders: FAILED, {message}")
    sys.exit(1)


def um(value):
    return value / dbu


def read_order(path):
    """Rows of a committed order file: name, layer and x in um where it is given."""
    if not os.path.isfile(path):
        fail_now(f"no order file {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) not in (2, 3):
                fail_now(f"{path} line {number} is not 'name layer [x]': {line.strip()}")
            x = None
            if len(fields) == 3:
                try:
                    x = round(float(fields[2]) * dbu)
                except ValueError:
                    fail_now(f"{path} line {number} has no number for x: {line.strip()}")
            rows.append((fields[0], fields[1], x))
    if not rows:
        fail_now(f"{path} lists no pins")
    return rows


def compare(label, found, written):
    """Hold the pins read from the layout to the committed rows, position by position."""
    found_names = {row[0] for row in found}
    written_names = {row[0] for row in written}
    for name in sorted(written_names - found_names):
        problems.append(f"{label}: {name} is missing from the edge")
    for name in sorted(found_names - written_names):
        problems.append(f"{label}: {name} is on the edge but not in the order file")
    if len(written_names) != len(written):
        problems.append(f"{label}: the order file names a pin twice")
    differences = 0
    for index, (seen, expected) in enumerate(zip(found, written)):
        if seen[0] != expected[0] or seen[1] != expected[1] or \
                (expected[2] is not None and seen[2] != expected[2]):
            differences += 1
            if differences <= 10:
                where = f" at x {um(expected[2]):.3f}" if expected[2] is not None else ""
                problems.append(f"{label}: position {index} holds {seen[0]} on {seen[1]} at x {um(seen[2]):.3f}, "
                                f"the order file has {expected[0]} on {expected[1]}{where}")
    if differences > 10:
        problems.append(f"{label}: {differences - 10} more positions differ")
    return differences


if not os.path.isfile(database):
    fail_now(f"no database {database}")

# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail_now(f"{database} holds no block")
block = chip.getBlock()
if block.getName() != setup["design"]:
    fail_now(f"{database} holds {block.getName()}, not {setup['design']}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"pin_orders: {database}: {block.getName()}, die {um(die.dx()):.3f} x {um(die.dy()):.3f} um")

# Find the pin of every signal port and the edge it touches
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    bpins = list(bterm.getBPins())
    boxes = [box for bpin in bpins for box in bpin.getBoxes()]
    if len(bpins) != 1 or len(boxes) != 1:
        problems.append(f"{name} has {len(bpins)} pins with {len(boxes)} shapes, not one")
        continue
    if bpins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is not placed")
        continue
    box = boxes[0]
    inside = die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and \
        die.yMin() <= box.yMin() and box.yMax() <= die.yMax()
    touches = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
               "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
    edge = next((side for side, touch in touches.items() if touch), None) if inside else None
    pins[name] = {"layer": box.getTechLayer().getName(), "x": (box.xMin() + box.xMax()) // 2,
                  "y": (box.yMin() + box.yMax()) // 2, "edge": edge}
edge = setup["edge"]
if level == "tile" and die.dx() < die.dy():
    problems.append(f"the {edge} edge is the short one")
print(f"pin_orders: {len(pins)} signal pins, {sum(pin['edge'] == edge for pin in pins.values())} on the {edge} edge")

# Decide which ports belong on the edge
if level == "top":
    sequence = [f"{kind}{lane}" for lane in range(LANES // 2) for kind in ("quad", "body")] + ["core"] + \
        [f"{kind}{lane}" for lane in range(LANES // 2, LANES) for kind in ("quad", "body")] + ["hdr"]

    def stream(name):
        if name in ("clk_core", "rst_core_n"):
            return "core"
        match = re.match(r"(quad\d+|body\d+|hdr)_", name)
        return match.group(1) if match else None

    wanted = [name for name in pins if stream(name)]
else:
    wanted = list(pins)
for name in wanted:
    if pins[name]["edge"] != edge:
        where = f"on the {pins[name]['edge']} edge" if pins[name]["edge"] else "on no edge"
        problems.append(f"{name} is {where}, not on the {edge} edge")
strays = [name for name, pin in pins.items() if pin["edge"] == edge and name not in wanted]
for name in strays:
    problems.append(f"{name} is on the {edge} edge, which holds only the streams")
found = sorted(((name, pins[name]["layer"], pins[name]["x"]) for name in wanted if pins[name]["edge"] == edge),
               key=lambda row: (row[2], row[0]))

# Check the crossbar's lane order stream by stream
if level == "top":
    runs = []
    for name, _, _ in found:
        if not runs or runs[-1] != stream(name):
            runs.append(stream(name))
    if runs != sequence:
        problems.append(f"streams run {' '.join(runs)} west to east, not {' '.join(sequence)}")
    print(f"pin_orders: groups west to east: {' '.join(runs)}")

# Compare with the committed order
written = read_order(setup["order"])
differences = compare(os.path.relpath(setup["order"], ROOT), found, written)
print(f"pin_orders: {len(found)} pins read, {len(written)} in {os.path.relpath(setup['order'], ROOT)}, "
      f"{differences} positions differ")

# Check that every tile instance pins out toward the spine in the tile's order
if level == "top":
    tile_order = read_order(TILE_ORDER)
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fbc_tile"]
    if len(tiles) != LANES:
        problems.append(f"found {len(tiles)} tiles, not {LANES}")
    middle = (die.yMin() + die.yMax()) // 2
    for inst in sorted(tiles, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        facing = "north" if (box.yMin() + box.yMax()) // 2 < middle else "south"
        tile_pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                      for geometry in mpin.getGeometry()}
            on_edge = pin.yMax() == box.yMax() if facing == "north" else pin.yMin() == box.yMin()
            if not on_edge:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is off the {facing} edge, "
                                f"which faces the spine")
            tile_pins.append((iterm.getMTerm().getName(), "/".join(sorted(layers)), (pin.xMin() + pin.xMax()) // 2))
        tile_pins.sort(key=lambda row: (row[2], row[0]))
        wrong = compare(inst.getName(), tile_pins, tile_order)
        print(f"pin_orders: {inst.getName()} {inst.getOrient()}: {len(tile_pins)} pins on its {facing} edge, "
              f"{wrong} positions out of the tile's order")

# Write the hand-off file, bus by bus
with open(output, "w") as handle:
    handle.write(f"# {block.getName()} {edge} edge, west to east: port, layer, pin centre x and y in um\n")
    current = None
    for index, (name, layer, x) in enumerate(found):
        if level == "top" and stream(name) != current:
            current = stream(name)
            members = [row for row in found if stream(row[0]) == current]
            handle.write(f"# {current}: {len(members)} pins from x {um(members[0][2]):.3f} "
                         f"to {um(members[-1][2]):.3f} um\n")
        handle.write(f"{name} {layer} {um(x):.3f} {um(pins[name]['y']):.3f}\n")
print(f"pin_orders: wrote {len(found)} pins to {output}")

# Give the verdict
for problem in problems[:40]:
    print(f"pin_orders: {problem}")
if len(problems) > 40:
    print(f"pin_orders: {len(problems) - 40} more problems")
if problems:
    print(f"pin_orders: FAILED ({len(problems)} listed above, {level} level)")
    sys.exit(1)
print(f"pin_orders: PASS, {len(found)} pins on the {edge} edge in the committed order")
