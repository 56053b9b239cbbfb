#!/usr/bin/env python3
"""Frozen table of the revision 2 ECO's sign-off"""

import argparse
import sys

HEADER = """\
# Frozen table of the revision 2 ECO
# Written by scripts/frozen_table.py from the ECO stage's list of removed gates
# (make {target}). Do not edit: make signoff builds it again, and the sign-off
# compares this copy with the one just built.

[frozen]
start = "{start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the revision 2 ECO moves the D pins of the changed registers of the register block onto their new fan-in cones and removes only the gates of their old cones that then drive nothing; each removed gate is listed with its cell and the register whose old cone held it, and no gate is resized"
except = [
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="the ECO stage's removed gates, one a line")
    parser.add_argument("--start", required=True, help="the start design of the frozen check")
    parser.add_argument("--target", default="eco1-frozen", help="the make target that writes the table")
    args = parser.parse_args()

    # Read the removed gates: name, cell and register, parted by tabs
    gates = []
    with open(args.removed) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                sys.exit(f"frozen_table: line {number} of {args.removed} is not name, cell and register")
            gates.append([field.replace("\\", "") for field in fields])
    if not gates:
        sys.exit(f"frozen_table: {args.removed} lists no removed gate")
    print(f"frozen_table: {len(gates)} removed gates", file=sys.stderr)

    # Write the table, one gate a line with its reason
    text = HEADER.format(target=args.target, start=args.start)
    width = max(len(name) for name, _, _ in gates) + 3
    for name, cell, register in sorted(gates):
        entry = f'  "{name}",'
        text += f"{entry:<{width + 3}}# {cell}, old cone of {register}\n"
    text += "]\n"
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
