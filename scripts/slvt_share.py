# SLVT share of a level's cells

import re
import sys
from collections import Counter

LIMIT = 0.35

path = sys.argv[1]
flavor = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
physical = ("TAPCELL", "FILLER", "DECAP")

# Count the cells of a database, or of a netlist without one
masters = []
if path.endswith(".odb"):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    masters = [inst.getMaster().getName() for inst in design.getBlock().getInsts()]
else:
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)
    with open(path) as handle:
        masters = cell.findall(handle.read())

counts = Counter()
for name in masters:
    match = flavor.search(name)
    if match and not name.startswith(physical):
        counts[match.group(1)] += 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: no kit cells in {path}")

share = counts["SL"] / total
print(f"slvt_share: {path}: {total} cells, " +
      ", ".join(f"{name}VT {counts[key]} ({100 * counts[key] / total:.1f}%)"
                for key, name in (("R", "R"), ("L", "L"), ("SL", "SL"))))
if share > LIMIT:
    print(f"slvt_share: FAILED, SLVT is {100 * share:.1f}% of cells, above {100 * LIMIT:.0f}%")
    sys.exit(1)
print(f"slvt_share: ok, SLVT {100 * share:.1f}% of cells, at most {100 * LIMIT:.0f}%")
