# Scan flop swap

import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['SETTINGS']}")
scan_enable = design.evalTclString("set scan_enable")
out = os.environ["OUT_DIR"]

design.readDb(f"{out}/2_1_floorplan.odb")
db = design.getDb()
block = design.getBlock()

enable_net = block.findBTerm(scan_enable).getNet()
pattern = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")

# Replace each flop by the scan flop of the same drive and flavor.
# SDFHx1 to SDFHx3 have QN like DFFHQN, so D, CLK and QN keep their nets.
swapped = 0
for inst in list(block.getInsts()):
    match = pattern.match(inst.getMaster().getName())
    if not match:
        continue
    drive, flavor = match.groups()
    scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavor}")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(enable_net)
    swapped += 1

# Stop on any flop left without a scan twin
left = sorted({inst.getMaster().getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))})
print(f"scan_swap: {swapped} flops swapped to SDFH, SE on {enable_net.getName()}")
if left:
    print(f"scan_swap: flops or latches without a scan twin: {' '.join(left)}")
    sys.exit(1)

design.writeDb(f"{out}/2_2_scan.odb")
