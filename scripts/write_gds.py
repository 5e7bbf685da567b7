"""Stream a routed DEF to GDS with the ASAP7 cell layouts merged in.

The layer map and LEF/DEF settings come from the kit's KLayout technology, read in place. Every LEF cell must find
a GDS cell, except those that --allow-empty names (the SRAM stand-ins ship without layout).
"""

import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VT_TAGS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    lefs = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_TAGS]
    lefs += [os.path.abspath(path) for path in args.lef]
    layouts = [os.path.join(KIT, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VT_TAGS]
    layouts += [os.path.abspath(path) for path in args.gds]
    for path in lefs + layouts + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"write_gds: {path} is missing")

    tech = db.Technology()
    tech.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"write_gds: the DEF has no cell {args.top}")

    # Cells that the DEF reader made from LEF are emptied, so that the real layouts take their place. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"write_gds: {cell.name} has no layout (allowed)")
            else:
                print(f"write_gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"write_gds: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"write_gds: {errors} errors, {args.out} not written")

    # No time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"write_gds: {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
