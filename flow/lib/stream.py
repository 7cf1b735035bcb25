# ============================================================================
# stream.py
# GDS of a routed level from its DEF and the cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def technology_copy(template, lefs, path):
    with open(template) as source:
        text = source.read()

    # The platform's layer properties list one LEF by a relative path. The
    # run-time copy lists every LEF by its absolute path, so the DEF's vias
    # resolve from any folder.
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", entries, text, count=1)
    with open(path, "w") as copy:
        copy.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--macro-gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology_file = os.path.splitext(args.out)[0] + ".lyt"
    technology_copy(args.technology, args.lef, technology_file)
    technology = db.Technology()
    technology.load(technology_file)

    layout = db.Layout()
    layout.read(args.def_file, technology.load_layout_options)
    top_index = layout.cell(args.top).cell_index()

    # Cells read from LEF are emptied and filled again from their layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # A hardened block's stream holds the same kit cells again, which then
    # replace rather than add to the cells already read.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.macro_gds:
        layout.read(gds, overwrite)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(1)

    result.write(args.out)
    print(f"stream: {args.out} written, {result.cells()} cells")


if __name__ == "__main__":
    main()
