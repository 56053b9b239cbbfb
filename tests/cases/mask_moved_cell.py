#!/usr/bin/env python3
# Layout with one cell moved by a site

import argparse
import re
import sys

import klayout.db as db

SITE_WIDTH = 0.054

# Take a logic cell, since fill, decap and tap cells carry little besides the rails
LOGIC_CELL = re.compile(r"^(?!FILLER|DECAP|TAPCELL).*_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a layout with one logic cell moved by one site in x.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the layout
    print(f"mask_moved_cell: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"mask_moved_cell: no cell {arguments.top} in {arguments.gds}")

    # Pick the logic cell nearest the middle of the die
    centre = top.bbox().center()
    candidates = [instance for instance in top.each_inst()
                  if LOGIC_CELL.match(instance.cell.name) and not instance.is_regular_array()]
    if not candidates:
        sys.exit(f"mask_moved_cell: no logic cell placed in {arguments.top}")
    instance = min(candidates, key=lambda candidate: (candidate.bbox().center().distance(centre),
                                                      candidate.trans.disp.x, candidate.trans.disp.y))

    # Move it by one site
    origin = instance.dcplx_trans.disp
    step = round(SITE_WIDTH / layout.dbu)
    top.transform(instance, db.Trans(db.Vector(step, 0)))
    print(f"mask_moved_cell: moved {instance.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) "
          f"by {step * layout.dbu:.3f} um in x")

    layout.write(arguments.out)
    print(f"mask_moved_cell: wrote {arguments.out}")


if __name__ == "__main__":
    main()
