# Top scan stitching by clock domain and location

import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['SETTINGS']}")
not_last = design.evalTclString("set scan_not_last").split()
out = os.environ["OUT_DIR"]

# Read the clock-to-chain table as a Tcl dict
domains = {}
for clock in design.evalTclString("dict keys $scan_chains").split():
    domains[clock] = [int(chain) for chain in design.evalTclString(f"dict get $scan_chains {clock}").split()]

design.readDb(f"{out}/3_1_global.odb")
block = design.getBlock()
row_height = block.getRows()[0].getSite().getHeight()
band = 4 * row_height


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Follow a clock pin back through buffers and clock gates to its port
def clock_port(iterm):
    seen = 0
    net = iterm.getNet()
    while net is not None and seen < 32:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        if not clock_inputs:
            return None
        net = clock_inputs[0].getNet()
        seen += 1
    return None


def serpentine(group, upward):
    # Walk bands of four rows, turning at each band's end
    bands = {}
    for inst in group:
        x, y = centre(inst)
        bands.setdefault(y // band, []).append(inst)
    ordered = []
    for step, key in enumerate(sorted(bands, reverse=not upward)):
        ordered.extend(sorted(bands[key], key=lambda inst: centre(inst)[0], reverse=step % 2 == 1))
    return ordered


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


# Sort every scan flop into its clock domain
# Remove the buffers and tie cell that held a scan output low, back from the
# net that the port has left, so that no second driver keeps the port's name
def prune(net):
    while net is not None and net.getBTermCount() == 0:
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            return
        upstream = None
        for driver in [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
            inst = driver.getInst()
            if not inst.getMaster().getName().startswith(("TIE", "BUF")):
                return
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            upstream = inputs[0].getNet() if inputs else None
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = upstream


flops = {clock: [] for clock in domains}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = clock_port(inst.findITerm("CLK"))
    if clock not in flops:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {clock}, which has no chain")
    flops[clock].append(inst)

lengths = []
for clock, chains in domains.items():
    members = sorted(flops[clock], key=centre)
    if not members:
        sys.exit(f"scan_stitch: no scan flops on {clock}")

    # Cut the domain into one vertical strip a chain, with equal counts
    size = -(-len(members) // len(chains))
    for index, chain in enumerate(chains):
        strip = members[index * size:(index + 1) * size]
        half = len(strip) // 2
        ordered = serpentine(strip[:half], True) + serpentine(strip[half:], False)

        # Keep a synchronizer's first stage away from the end of the chain
        while any(fnmatch.fnmatch(ordered[-1].getName(), pattern) for pattern in not_last):
            ordered.insert(0, ordered.pop())

        scan_in = port(f"scan_in[{chain}]")
        if scan_in.getNet() is None:
            scan_in.connect(odb.dbNet_create(block, f"scan_in_{chain}"))
        ordered[0].findITerm("SI").connect(scan_in.getNet())
        for previous, current in zip(ordered, ordered[1:]):
            net = net_of(previous.findITerm("QN"), f"scan_{chain}_{previous.getName()}")
            current.findITerm("SI").connect(net)

        # Move scan_out off its tie cell onto the chain's last flop
        scan_out = port(f"scan_out[{chain}]")
        old = scan_out.getNet()
        last = net_of(ordered[-1].findITerm("QN"), f"scan_{chain}_{ordered[-1].getName()}")
        scan_out.connect(last)
        prune(old)
        lengths.append(f"{chain}:{len(ordered)}")
        print(f"scan_stitch: chain {chain} on {clock}, {len(ordered)} flops, ends at {ordered[-1].getName()}")

print(f"scan_stitch: {sum(len(group) for group in flops.values())} flops in chains {' '.join(lengths)}")
design.writeDb(f"{out}/3_2_scan.odb")
