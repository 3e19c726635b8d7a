"""Merge the routed DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
MACROS = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# The technology LEF is the flow's copy, as in the layout scripts.
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in MACROS
]
CELL_GDS = [os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(KIT, "sg13g2_sram", "gds", name + ".gds") for name in MACROS
]
LAYER_MAP = os.path.join(PLATFORM, "sg13g2.map")

# Bit-cell frame cells of the SRAMs that are empty in the kit's own GDS
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

# The map writes pin shapes to the pin datatype (2) and to the drawn one (0), so the
# sign-off decks see the metal of each pin. The merge checks that both agree.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    for path in [TECH_LEF, LAYER_MAP] + CELL_LEFS + CELL_GDS:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    # READ DEF WITH THE CELLS' OWN LAYOUTS
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [TECH_LEF] + CELL_LEFS
    config.map_file = LAYER_MAP
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = CELL_GDS
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in top]}")
    top = top[0]

    # MISSING CELLS
    empty = [
        cell.name
        for cell in layout.each_cell()
        if cell.is_empty() and cell.cell_index() != top.cell_index() and not EMPTY_ALLOWED.match(cell.name)
    ]
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

    # PIN SHAPES
    pins = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        drawn_layer = layout.find_layer(number, DRAWN_DATATYPE)
        if pin_layer is None:
            continue
        pin_region = db.Region(top.shapes(pin_layer))
        pins += pin_region.count()
        if drawn_layer is None or not (pin_region - db.Region(top.shapes(drawn_layer))).is_empty():
            sys.exit(f"{name}: pin shapes without drawn metal")
    print(f"top cell {top.name}, {layout.cells()} cells, {pins} pin shapes on drawn metal")

    # No time stamps in the library and structure headers, so that two builds of one DEF are equal
    # byte for byte.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"wrote {args.gds_file}")


if __name__ == "__main__":
    main()
