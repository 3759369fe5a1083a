#!/usr/bin/env python3
# Stream a routed DEF to GDS

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds.py DEF GDS VT...")
    def_path, gds_path, flavors = sys.argv[1], sys.argv[2], sys.argv[3:]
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

    # Keep the top cell and what it instantiates
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    # Stop on a cell without layout or an orphan
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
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
