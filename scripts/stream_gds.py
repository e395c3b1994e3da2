#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : routed DEF and kit cell layouts merged into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# The kit's SRAM layout carries these bit-cell frames as empty cells. Two
# SRAM layouts share many cell names with different contents, so the second
# one's cells take a suffix ($1) and keep their own contents.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_\w+(\$\d+)?")


def kit_paths(pdk_root, srams):
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    ref = os.path.join(kit, "libs.ref")
    return {
        "lef": [
            os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        ] + [os.path.join(ref, "sg13g2_sram", "lef", sram + ".lef") for sram in srams],
        "gds": [
            os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        ] + [os.path.join(ref, "sg13g2_sram", "gds", sram + ".gds") for sram in srams],
        "map": os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map"),
    }


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the kit's GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="thebe_fbc")
    parser.add_argument("--sram", action="append", dest="srams",
                        help="SRAM master of the layout, once for each (default: the 512 x 64)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    srams = args.srams or ["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    paths = kit_paths(args.pdk_root, srams)
    for path in [args.def_file, paths["map"]] + paths["lef"] + paths["gds"]:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")

    # Cell layouts
    cell_layouts = []
    for path in paths["gds"]:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DEF with LEF geometry for vias and the kit's layouts for every macro.
    # Pins go to the drawing and pin datatypes and get a text label, as
    # the kit's map asks.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = paths["map"]
    config.lef_files = paths["lef"]
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    config.produce_labels = True
    config.produce_pins = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Checks
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"stream_gds: top cells {tops}, expected {args.top}")
    top = layout.top_cell()

    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.is_empty() and cell.cell_index() != top.cell_index()
        and not ALLOWED_EMPTY.fullmatch(cell.name)
    )
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells without layout, first {empty[:5]}")

    unmapped = [str(layout.get_info(index)) for index in layout.layer_indexes()
                if layout.get_info(index).layer < 0]
    if unmapped:
        sys.exit(f"stream_gds: layers without a GDS number: {unmapped}")

    labels = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels += 1
    if labels == 0:
        sys.exit("stream_gds: the top cell has no pin labels")

    # Output
    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds_file, save)

    instances = top.child_instances()
    box = top.dbbox()
    print(f"stream_gds: {args.gds_file}: top {args.top}, {instances} instances, "
          f"{labels} pin labels, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
