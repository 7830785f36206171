#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines"""

import argparse
import os
import sys
import time
from pathlib import Path

try:
    import klayout.db as kdb
    import klayout.rdb as rdb
except ImportError:
    print("tm2_spacing: FAIL this Python has no klayout module, run it with $PYTHON_EXE")
    sys.exit(1)

NAME = "tm2_spacing"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
LAYER_MAP = PDK / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_layout(args):
    layout = kdb.Layout()
    if args.def_file:
        if not args.def_file.is_file():
            fail(f"DEF {args.def_file} is missing")
        for lef in args.lef:
            if not lef.is_file():
                fail(f"LEF {lef} is missing")
        options = kdb.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = str(LAYER_MAP)
        config.lef_files = [str(lef) for lef in args.lef]
        config.read_lef_with_def = False
        options.lefdef_config = config
        say(f"reading {args.def_file} with {len(args.lef)} LEF files")
        layout.read(str(args.def_file), options)
    else:
        if not args.gds.is_file():
            fail(f"GDS {args.gds} is missing")
        say(f"reading {args.gds}")
        layout.read(str(args.gds))
    if not layout.top_cells():
        fail("the layout has no top cell")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, default=Path("build/flow/final.gds"))
    parser.add_argument("--def", dest="def_file", type=Path, help="a DEF in place of the GDS, read with --lef")
    parser.add_argument("--lef", type=Path, nargs="*", default=[])
    parser.add_argument("--report", type=Path, default=Path("build/checks/tm2_spacing/tm2_spacing.lyrdb"))
    args = parser.parse_args()
    started = time.time()

    # Flatten TopMetal2 of the top cell, inductors aside
    layout = read_layout(args)
    top = layout.top_cells()[0]
    dbu = layout.dbu
    say(f"top cell {top.name}, database unit {dbu} um")
    regions = {}
    for name, (layer, datatype) in (("TopMetal2", TOPMETAL2), ("inductor", INDUCTOR)):
        index = layout.find_layer(layer, datatype)
        regions[name] = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        regions[name].merge()
    metal = regions["TopMetal2"] - regions["inductor"]
    if metal.is_empty():
        fail("no TopMetal2 in the layout, so the supply straps are missing or on another layer")

    # Keep the parts wider than the width limit, as the kit's deck derives them
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    say(f"{metal.count()} TopMetal2 shapes, {wide.count()} of them with parts wider than {WIDTH_UM} um")

    # Measure the space between wide parts and any line that runs beside them for longer than the limit
    pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, kdb.Region.Euclidian, None,
                                   int(round(RUN_UM / dbu)) + 1, None)
    count = pairs.count()

    # Write the markers and list the first few
    args.report.parent.mkdir(parents=True, exist_ok=True)
    report = rdb.ReportDatabase(NAME)
    report.top_cell_name = top.name
    category = report.create_category("TM2.bR")
    category.description = f"TopMetal2 space below {SPACE_UM} um beside a line wider than {WIDTH_UM} um " \
                           f"over more than {RUN_UM} um"
    report_cell = report.create_cell(top.name)
    shown = 0
    for pair in pairs.each():
        report.create_item(report_cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
        if shown < 10:
            box = pair.bbox().to_dtype(dbu)
            say(f"  {pair.distance() * dbu:.3f} um at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
            shown += 1
    report.save(str(args.report))
    say(f"markers in {args.report}, done in {time.time() - started:.0f} s")
    if count:
        fail(f"{count} places where TopMetal2 lines are closer than {SPACE_UM} um beside a wide line")
    say(f"PASS no TopMetal2 line within {SPACE_UM} um of a line wider than {WIDTH_UM} um over {RUN_UM} um")


if __name__ == "__main__":
    main()
