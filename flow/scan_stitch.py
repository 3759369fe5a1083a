# Scan stitching by location

import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['SETTINGS']}")
chains = int(design.evalTclString("set scan_chains"))
not_last = design.evalTclString("set scan_not_last").split()
out = os.environ["OUT_DIR"]

design.readDb(f"{out}/3_1_global.odb")
block = design.getBlock()
row_height = block.getRows()[0].getSite().getHeight()
band = 4 * row_height

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    sys.exit("scan_stitch: no scan flops")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def serpentine(group, upward):
    # Walk bands of four rows, turning at each band's end
    bands = {}
    for inst in group:
        x, y = center(inst)
        bands.setdefault(y // band, []).append(inst)
    ordered = []
    for step, key in enumerate(sorted(bands, reverse=not upward)):
        ordered.extend(sorted(bands[key], key=lambda inst: center(inst)[0], reverse=step % 2 == 1))
    return ordered


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def find_port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


# Remove a net with the ties and buffers that drove only it
def prune(net):
    while net is not None and net.getBTermCount() == 0:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if loads:
            return
        net_in = None
        for driver in drivers:
            inst = driver.getInst()
            if not inst.getMaster().getName().startswith(("TIE", "BUF")):
                return
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net_in = inputs[0].getNet() if inputs else None
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = net_in


# Cut the die into one vertical strip a chain, with equal counts
flops.sort(key=lambda inst: center(inst))
size = -(-len(flops) // chains)
lengths = []
for chain in range(chains):
    strip = flops[chain * size:(chain + 1) * size]

    # Go up the strip's first half and back down its second, so that
    # both ends of the chain lie near the south edge and its pins
    half = len(strip) // 2
    ordered = serpentine(strip[:half], True) + serpentine(strip[half:], False)

    # Keep flops that must not end a chain away from its end
    while any(fnmatch.fnmatch(ordered[-1].getName(), pattern) for pattern in not_last):
        ordered.insert(0, ordered.pop())

    # Connect scan_in, then each QN to the next SI
    scan_in = find_port(f"scan_in[{chain}]").getNet()
    ordered[0].findITerm("SI").connect(scan_in)
    for previous, current in zip(ordered, ordered[1:]):
        net = net_of(previous.findITerm("QN"), f"scan_{chain}_{previous.getName()}")
        current.findITerm("SI").connect(net)

    # Move scan_out onto the chain's last flop, and drop the tie and
    # buffers that held it low
    bterm = find_port(f"scan_out[{chain}]")
    old = bterm.getNet()
    last = net_of(ordered[-1].findITerm("QN"), f"scan_{chain}_{ordered[-1].getName()}")
    bterm.connect(last)
    prune(old)
    lengths.append(len(ordered))

print(f"scan_stitch: {len(flops)} flops in {chains} chains of {' and '.join(map(str, lengths))}")
design.writeDb(f"{out}/3_2_scan.odb")
