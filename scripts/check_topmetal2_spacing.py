#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines"""

import argparse
import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
GDS_LAYER = (134, 0)
GDS_PIN_LAYER = (134, 2)


def fail(message):
    print(f"tm2: FAIL {message}")
    sys.exit(1)


def load(path):
    """TopMetal2 of the whole layout, flattened and merged"""
    if not os.path.exists(path):
        fail(f"missing layout {path}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        # Read the DEF with every LEF of the chip, so that pad and memory pins on TopMetal2 count too
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
        memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [os.path.join(platform, name) for name in
                ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]]
        lefs += [os.path.join(memories, f"{name}.lef") for name in
                 ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]]
        for lef in lefs:
            if not os.path.exists(lef):
                fail(f"missing LEF {lef}")
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        options.lefdef_config = config
    print(f"tm2: reading {path}")
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]
    region = db.Region()
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if path.endswith(".def"):
            chosen = info.name in ("TopMetal2", "TopMetal2.PIN")
        else:
            chosen = (info.layer, info.datatype) in (GDS_LAYER, GDS_PIN_LAYER)
        if chosen:
            layers.append(str(info))
            region.insert(top.begin_shapes_rec(index))
    if not layers:
        fail(f"{path} has no TopMetal2 layer")
    print(f"tm2: layers {', '.join(layers)} of top cell {top.name}, {region.count()} shapes")
    return layout, region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final GDS, or a DEF")
    parser.add_argument("--markers", help="write the violations to this GDS or OASIS file")
    arguments = parser.parse_args()

    layout, metal = load(arguments.layout)
    dbu = layout.dbu
    if metal.is_empty():
        fail("no TopMetal2 shapes")

    # Parts of each shape wider than 5 um
    # Shrinking by half the width and growing back keeps only the parts that are strictly wider.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2: {metal.count()} merged shapes, {wide.count()} with parts wider than {WIDE_UM} um")

    # Wide parts against every other TopMetal2 edge, over a run of more than 50 um
    # Shapes that touch are one merged shape, so edges at zero distance never pair.
    pairs = wide.separation_check(metal, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                                  int(round(RUN_UM / dbu)) + 1, None)
    pairs += wide.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    count = pairs.count()
    for index, pair in enumerate(pairs.each()):
        if index >= 10:
            break
        box = pair.bbox()
        print(f"tm2: {pair.distance() * dbu:.3f} um apart over a run of {min(pair.first.length(), pair.second.length()) * dbu:.1f} um "
              f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if arguments.markers:
        markers = db.Layout()
        markers.dbu = dbu
        cell = markers.create_cell("TM2_bR")
        cell.shapes(markers.layer(GDS_LAYER[0], 100)).insert(pairs.polygons())
        markers.write(arguments.markers)
        print(f"tm2: markers in {arguments.markers}")

    if count:
        print(f"tm2: FAIL {count} pairs of TopMetal2 lines, one wider than {WIDE_UM} um, closer than {SPACE_UM} um "
              f"over more than {RUN_UM} um")
        sys.exit(1)
    print(f"tm2: PASS every TopMetal2 line wider than {WIDE_UM} um keeps {SPACE_UM} um to lines beside it for more than {RUN_UM} um")


if __name__ == "__main__":
    main()
