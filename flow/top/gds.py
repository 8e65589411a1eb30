"""Top GDS with the kit's cells and the hardened tile"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                        help="a hardened block and its own GDS, placed as it is")
    parser.add_argument("--black-box", action="append", default=[], metavar="NAME",
                        help="a macro that has no layout and stays an empty cell")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF paths are given in
    # full, because the technology file counts its own from the DEF's folder.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # Empty the cells that the LEFs gave, keep the DEF's vias, then read the
    # kit's layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Copy each block's own tree into its cell. Its vias and cells come in
    # under new names where they clash, so that no two files mix in one cell.
    for name, path in args.block:
        print(f"gds: reading {path} for {name}", flush=True)
        source = db.Layout()
        source.read(path)
        if not source.has_cell(name) or not layout.has_cell(name):
            print(f"gds: ERROR {name} is missing from {path} or from the design")
            return 1
        if source.dbu != layout.dbu:
            print(f"gds: ERROR {path} has a unit of {source.dbu} um, the design {layout.dbu} um")
            return 1
        layout.cell(name).copy_tree(source.cell(name))

    # Copy the design's tree alone into the output, cells as instances
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    missing = [cell.name for cell in output.each_cell()
               if cell.is_empty() and cell.name != args.top and cell.name not in args.black_box]
    orphans = [cell.name for cell in output.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    for name in missing:
        print(f"gds: ERROR cell {name} has no layout")
    for name in orphans:
        print(f"gds: ERROR cell {name} is placed nowhere")
    output.write(args.gds_file)
    cells = sum(1 for _ in output.each_cell())
    boxes = ", ".join(args.black_box) or "none"
    print(f"gds: done, {args.gds_file}, {cells} cells, black boxes {boxes}, {len(missing)} without layout")
    return 1 if missing or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
