#!/usr/bin/env python3
# Stream a routed DEF to GDS

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds.py DEF GDS VT... [--macro LEF GDS]... [--black-box LEF]...")
    def_path, gds_path = sys.argv[1], sys.argv[2]
    flavors, macros, black_boxes = [], [], []
    arguments = sys.argv[3:]
    while arguments:
        word = arguments.pop(0)
        if word == "--macro":
            macros.append((arguments.pop(0), arguments.pop(0)))
        elif word == "--black-box":
            black_boxes.append(arguments.pop(0))
        else:
            flavors.append(word)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Load the platform's layer map, and name the LEFs by absolute path,
    # since the technology file's own path counts from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    cell_gds = []
    for flavor in flavors:
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
        cell_gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    lefs += [lef for lef, _ in macros] + black_boxes
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # Read the DEF, with each cell as its LEF abstract
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

    # Empty the abstracts and read the cells' own layout in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Read each hardened block's own GDS over its abstract. Its copies of the
    # kit's cells replace the identical ones, so no shape is drawn twice.
    for _, path in macros:
        names = set(cell.name for cell in layout.each_cell() if not cell.is_empty())
        macro_layout = db.Layout()
        macro_layout.read(path)
        clashes = [cell.name for cell in macro_layout.each_cell()
                   if cell.name in names and cell.name.startswith("VIA")]
        if clashes:
            sys.exit(f"gds: {path} redefines vias of the top: {' '.join(clashes[:5])}")
        macro_options = db.LoadLayoutOptions()
        macro_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, macro_options)
        print(f"gds: merged {path}")

    # Keep the black boxes as empty cells that carry their name
    empty_allowed = set()
    for lef in black_boxes:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    empty_allowed.add(words[1])

    # Keep the top cell and what it instantiates
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    # Stop on a cell without layout or an orphan
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in empty_allowed:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top.name and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} problems, nothing written")

    result.write(gds_path)
    print(f"gds: wrote {gds_path} with {result.cells()} cells")


if __name__ == "__main__":
    main()
