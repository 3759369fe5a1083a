# Floorplan and scan target check

import fnmatch
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

database, limits_path = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['SETTINGS']}")


def setting(name, default=None):
    if design.evalTclString(f"info exists {name}") == "1":
        return design.evalTclString(f"set {name}")
    return default


with open(limits_path, "rb") as handle:
    limits = tomllib.load(handle)

design.readDb(database)
block = design.getBlock()
db_tech = design.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def report(name, problems, summary):
    if problems:
        for problem in problems[:20]:
            print(f"check: {name}: {problem}")
        if len(problems) > 20:
            print(f"check: {name}: {len(problems) - 20} more")
        print(f"check: {name} FAILED ({summary})")
        failures.append(name)
    else:
        print(f"check: {name} ok ({summary})")


def um(value):
    return value / dbu


def area(box):
    return um(box.getDX()) * um(box.getDY())


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# Outline
aspect = float(setting("aspect_ratio"))
ratio = die.dx() / die.dy()
site_width = block.getRows()[0].getSite().getWidth()
problems = []
if abs(ratio - aspect) > 2 * site_width / die.dy():
    problems.append(f"die is {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {ratio:.4f}:1 against {aspect}:1")
report("outline", problems, f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, {ratio:.3f}:1")

# Utilization: the core sized for the scanned netlist, and its growth since
target = float(setting("utilization"))
ceiling = float(setting("max_placed_utilization"))
prop = odb.dbDoubleProperty_find(block, "flow_sized_cell_area")
sized = prop.getValue() if prop else None
placed_area = sum(area(inst.getBBox()) for inst in block.getInsts()
                  if not inst.getMaster().isBlock())
logic_area = sum(area(inst.getBBox()) for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not is_physical(inst.getMaster()))
macro_area = sum(area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
free = um(core.dx()) * um(core.dy()) - macro_area
problems = []
if sized is None:
    problems.append("the floorplan recorded no sized cell area")
    sized_share = 0.0
else:
    sized_share = sized / free
    if abs(sized_share - target) > 0.005:
        problems.append(f"core sized for {100 * sized_share:.1f}% against {100 * target:.1f}%")
placed_share = placed_area / free
if placed_share > ceiling:
    problems.append(f"placed cells and taps fill {100 * placed_share:.1f}%, above {100 * ceiling:.1f}%")
report("utilization", problems,
       f"sized {100 * sized_share:.1f}%, logic {100 * logic_area / free:.1f}%, with taps {100 * placed_share:.1f}%")

# Keep-outs: cells in the core, clear of blockages and macro halos
problems = []
keepouts = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is not None:
            keepouts.append(halo)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    if not inst.isPlaced():
        problems.append(f"{inst.getName()} is not placed")
        continue
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        problems.append(f"{inst.getName()} lies outside the core")
    for keepout in keepouts:
        if box.xMin() < keepout.xMax() and keepout.xMin() < box.xMax() and \
                box.yMin() < keepout.yMax() and keepout.yMin() < box.yMax():
            problems.append(f"{inst.getName()} lies in a keep-out at ({um(keepout.xMin()):.2f}, {um(keepout.yMin()):.2f})")
report("keep-outs", problems, f"{len(keepouts)} keep-outs, every cell inside the core")

# Pin sides, layers and order
edges = setting("pin_edge").split()
rules = [("*", edges[0])] if len(edges) == 1 else list(zip(edges[0::2], edges[1::2]))
layers = setting("pin_layers").split()
problems = []
placed_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    bpins = list(bterm.getBPins())
    if len(bpins) != 1:
        problems.append(f"{name} has {len(bpins)} pins")
        continue
    boxes = list(bpins[0].getBoxes())
    box = boxes[0]
    layer = box.getTechLayer().getName()
    edge = next(side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern))
    touches = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
               "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
    if not touches[edge]:
        problems.append(f"{name} is not on the {edge} edge")
    if layer not in layers:
        problems.append(f"{name} is on {layer}, not on {' or '.join(layers)}")
    placed_pins.append(((box.xMin() + box.xMax()) // 2, name))
order_path = setting("pin_order")
if order_path:
    with open(order_path) as handle:
        written = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    found = [name for _, name in sorted(placed_pins)]
    if found != written:
        first = next((index for index, (a, b) in enumerate(zip(found, written)) if a != b), min(len(found), len(written)))
        problems.append(f"pin order differs from {order_path} at position {first}")
report("pin sides", problems, f"{len(placed_pins)} pins on {' '.join(edges)}, layers {' '.join(layers)}")

# Macro orientation
allowed = setting("macro_orientations", "").split()
problems = []
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    if inst.getOrient() not in allowed:
        problems.append(f"{inst.getName()} is {inst.getOrient()}, not {' or '.join(allowed)}")
    if not inst.isFixed():
        problems.append(f"{inst.getName()} is not fixed")
report("macro orientation", problems, f"{len(macros)} macros")

# Scan chains from each scan_in to its scan_out
chains = int(setting("scan_chains"))
enable_port = setting("scan_enable")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def followers(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                reached.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                reached.append(("flop", inst))
            elif is_repeater(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        pending.append(out.getNet())
    return reached


def sources(net):
    """Ports that drive a net through buffers and inverters."""
    while True:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_repeater(drivers[0].getInst()):
            return []
        net = next(iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()).getNet()
        if net is None:
            return []


problems = []
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if plain:
    problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
for inst in flops:
    net = inst.findITerm("SE").getNet()
    if net is None or sources(net) != [enable_port]:
        problems.append(f"{inst.getName()}/SE is not driven from {enable_port}")
        break
visited = {}
lengths = []
for chain in range(chains):
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None:
        problems.append(f"no port scan_in[{chain}]")
        continue
    net = start.getNet()
    length = 0
    while True:
        reached = followers(net)
        if len(reached) != 1:
            where = "scan_in" if length == 0 else f"flop {length} of the chain"
            problems.append(f"chain {chain}: {where} reaches {len(reached)} scan inputs or ports")
            break
        kind, target = reached[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends on {target}")
            break
        if target.getName() in visited:
            problems.append(f"chain {chain} meets {target.getName()} a second time")
            break
        visited[target.getName()] = chain
        length += 1
        net = target.findITerm("QN").getNet()
        if net is None:
            problems.append(f"chain {chain}: {target.getName()}/QN drives nothing")
            break
    lengths.append(length)
missed = len(flops) - len(visited)
if missed:
    problems.append(f"{missed} scan flops are on no chain")
if lengths and max(lengths) - min(lengths) > 1:
    problems.append(f"chains are unbalanced: {lengths}")
report("scan chains", problems, f"{len(flops)} flops in chains of {' and '.join(map(str, lengths))}, SE from {enable_port}")

# Routing layers against the specification's
routing = limits.get("routing", {})
top_signal = routing.get("top_layer")
top_supply = routing.get("top_supply_layer", top_signal)


def level(name):
    return db_tech.findLayer(name).getRoutingLevel()


problems = []
flow_top = setting("max_routing_layer")
if top_signal and level(flow_top) > level(top_signal):
    problems.append(f"the flow routes up to {flow_top}, above {top_signal}")
for name in layers:
    if top_signal and level(name) > level(top_signal):
        problems.append(f"pins on {name}, above {top_signal}")
supply_pin_layer = setting("supply_pin_layer")
if top_supply and supply_pin_layer != top_supply:
    problems.append(f"supply pins on {supply_pin_layer}, not {top_supply}")
highest = {}
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer() if not wire.isVia() else None
            if layer is not None and layer.getRoutingLevel() > 0:
                highest[net.getSigType()] = max(highest.get(net.getSigType(), 0), layer.getRoutingLevel())
for kind, top in highest.items():
    if top_supply and kind in ("POWER", "GROUND") and top > level(top_supply):
        problems.append(f"{kind} wires reach routing level {top}, above {top_supply}")
report("routing layers", problems,
       f"signals {setting('min_routing_layer')} to {flow_top} (limit {top_signal}), supply pins on {supply_pin_layer}")

print(f"check: {7 - len(failures)} of 7 targets met")
sys.exit(1 if failures else 0)
