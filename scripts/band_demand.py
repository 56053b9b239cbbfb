#!/usr/bin/env python3
"""Demand of the global routes by layer over the macro band."""

import argparse
import sys

import numpy as np

from congestion_map import BIN_UM, LAYERS, read_def, read_segments, read_tech


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64:8.36:33.6")
    arguments = parser.parse_args()

    # Find the band: the box round the row-buffer macros
    name, width, height = arguments.macro.split(":")
    pitches, directions = read_tech(arguments.lef)
    units, (die_width, die_height), macros = read_def(arguments.def_path, {name})
    if len(macros) != 9:
        sys.exit(f"band_demand: {len(macros)} row-buffer macros in {arguments.def_path}, not 9")
    left = min(x for _, x, _, _ in macros)
    bottom = min(y for _, _, y, _ in macros)
    right = max(x for _, x, _, _ in macros) + float(width)
    top = max(y for _, _, y, _ in macros) + float(height)
    print(f"band_demand: band {left:.1f} to {right:.1f} um by {bottom:.1f} to {top:.1f} um")

    # Sum each layer's demand over the bins that lie inside the band
    shape = (int(np.ceil(die_height / BIN_UM)), int(np.ceil(die_width / BIN_UM)))
    length = read_segments(arguments.segments, units, shape)
    columns = slice(int(np.ceil(left / BIN_UM)), int(right / BIN_UM))
    rows = slice(int(np.ceil(bottom / BIN_UM)), int(top / BIN_UM))
    print(f"{'layer':6} {'dir':10} {'wire (um)':>11} {'mean':>6} {'worst':>6} {'bins > 50%':>11}")
    for layer in LAYERS:
        share = length[layer][rows, columns] / (BIN_UM * BIN_UM / pitches[layer])
        print(f"{layer:6} {directions.get(layer, '?'):10} {length[layer][rows, columns].sum():11.0f} "
              f"{share.mean():6.2f} {share.max():6.2f} {int((share > 0.5).sum()):11d}")


if __name__ == "__main__":
    main()
