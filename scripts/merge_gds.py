"""Streams a routed DEF to GDS and fills its cells from the cell libraries' GDS."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell library GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--black-box", action="append", default=[],
                        help="regular expression of macros that have no GDS and stay empty")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # LEF paths in the technology file count from the DEF's folder, so they are
    # replaced by the ones given here. Macros come in as empty cells, to be
    # filled from the GDS below rather than drawn from their LEF.
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {arguments.def_file} gives {len(tops)} top cells")
    top = tops[0]

    for gds in arguments.gds:
        layout.read(gds)

    # CELLS NOT USED
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # EMPTY CELLS
    black_boxes = [re.compile(pattern) for pattern in arguments.black_box]
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.is_empty() and not cell.is_ghost_cell():
            continue
        if any(pattern.fullmatch(cell.name) for pattern in black_boxes):
            print(f"merge_gds: {cell.name} has no layout and stays a black box")
            cell.clear()
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(arguments.output, save_options)
    print(f"merge_gds: wrote {arguments.output}, top cell {top.name}, "
          f"{len(list(top.each_child_cell()))} cells used")


if __name__ == "__main__":
    main()
