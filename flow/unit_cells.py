#!/usr/bin/env python3
# Cells per unit of a hierarchical netlist

import json
import sys
from collections import defaultdict


def base_name(module):
    return module.split("$")[0].lstrip("\\")


def main():
    netlist_path, top = sys.argv[1], sys.argv[2]
    with open(netlist_path) as handle:
        modules = json.load(handle)["modules"]
    designs = {name: body for name, body in modules.items() if not body.get("attributes", {}).get("blackbox")}

    own = {}
    children = {}
    for name, body in designs.items():
        own[name] = 0
        children[name] = defaultdict(int)
        for cell in body["cells"].values():
            if cell["type"] in designs:
                children[name][cell["type"]] += 1
            else:
                own[name] += 1

    # Total each module with everything below it
    totals = {}

    def total(name):
        if name not in totals:
            totals[name] = own[name] + sum(count * total(child) for child, count in children[name].items())
        return totals[name]

    # Count instances across the flattened design
    instances = defaultdict(int)

    def walk(name, count):
        instances[name] += count
        for child, number in children[name].items():
            walk(child, count * number)

    walk(top, 1)

    units = defaultdict(lambda: [0, 0, 0])
    for name, count in instances.items():
        unit = units[base_name(name)]
        unit[0] += count
        unit[1] += count * total(name)
        unit[2] += count * own[name]

    print(f"{'unit':<24}{'instances':>10}{'cells':>10}{'own cells':>11}{'each':>9}")
    for unit, (count, cells, own_cells) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<24}{count:>10}{cells:>10}{own_cells:>11}{cells // count:>9}")


if __name__ == "__main__":
    main()
