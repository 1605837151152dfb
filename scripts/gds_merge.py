#!/usr/bin/env python3
# ===========================================================================
# gds_merge.py : stream a routed DEF with the cells' layouts to GDS
# ===========================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF files
    # are given by full path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: no top cell read from {args.def_file}")

    # The fakeram macros have no layout in the kit and stay as their LEF
    # abstracts: name them, since the layout checks need to know.
    abstracts = sorted(cell.name for cell in layout.each_cell()
                       if cell.is_empty() or cell.name.startswith("fakeram"))
    layout.write(args.out)
    print(f"gds_merge: {top.name} written to {args.out}, {layout.cells()} cells")
    for name in abstracts:
        print(f"gds_merge: abstract only: {name}")


if __name__ == "__main__":
    main()
