#!/usr/bin/env python3
"""Cell density of the free rows in the compactor strip, the band and the lower core."""

import argparse
import glob
import os
import re

from check_floorplan import box_of, overlap_area, read_def, read_lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--strip-x", type=float, required=True, help="west edge of the compactor strip, um")
    parser.add_argument("--band-y", type=float, required=True, help="south edge of the band region, um")
    arguments = parser.parse_args()

    # Read the views and the layout
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28")]
    cells = read_lefs(lefs)
    design = read_def(arguments.def_path)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    print(f"region_density: {arguments.def_path}, strip from x {arguments.strip_x} um, band from y {arguments.band_y} um")

    # Sum the cells in the rows of each region, without macros and fill
    regions = {
        "compactor strip": (arguments.strip_x, core[1], core[2], core[3]),
        "band and channels": (core[0], arguments.band_y, arguments.strip_x, core[3]),
        "lower core": (core[0], core[1], arguments.strip_x, arguments.band_y),
    }
    fill = re.compile(r"^(FILLER|DECAP)")
    boxes = [box_of(c, cells) for c in design["components"].values()
             if not fill.match(c["master"]) and not cells[c["master"]]["class"].startswith("BLOCK")]
    for name, region in regions.items():
        row_area = sum(overlap_area(row, region) for row in rows)
        used = sum(overlap_area(box, region) for box in boxes)
        print(f"{name:18} rows {row_area:8.1f} um2  cells {used:8.1f} um2  density {100.0 * used / row_area:5.1f} %")


if __name__ == "__main__":
    main()
