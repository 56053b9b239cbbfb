#!/usr/bin/env python3
"""Frozen tables of the sign-offs of the revision 2 ECO and of the power recovery"""

import argparse
import sys

ECO_HEADER = """\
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


POWER_HEADER = """\
# Frozen table of the power recovery of release 1.2
# Written by scripts/frozen_table.py from the power stage's list of removed buffers
# (make {target}). Do not edit: make signoff builds it again, and the sign-off
# compares this copy with the one just built.

[frozen]
start = "{start}"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "the power recovery of release 1.2 changes sizes and threshold classes in place, the clock gates and leaf buffers of the clock trees too, so the trees keep their cells and places but not their cells' masters, and it removes only hold buffers that no hold check needs; each removed buffer is listed with its cell in release 1.1, the hold slack behind it and the arrival that its loads lose without it, as the power stage timed them; every hold check keeps its margin at sign-off"
except = [
"""

# Fields of each line of the removed list, by kind
FIELDS = {"eco1": 3, "power1": 5}


def eco_entry(fields):
    name, cell, register = fields
    return name, f"{cell}, old cone of {register}"


def power_entry(fields):
    name, cell, start_cell, delay, slack = fields
    return name, f"{start_cell} hold buffer, slack {slack} ps behind it against {delay} ps that its loads lose"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="the stage's removed cells, one a line")
    parser.add_argument("--start", required=True, help="the start design of the frozen check")
    parser.add_argument("--kind", choices=sorted(FIELDS), default="eco1", help="the stage that removed the cells")
    parser.add_argument("--target", help="the make target that writes the table; default KIND-frozen")
    args = parser.parse_args()
    target = args.target or f"{args.kind}-frozen"
    width_of_line = FIELDS[args.kind]

    # Read the removed gates: name, cell and register, parted by tabs
    gates = []
    with open(args.removed) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width_of_line or not all(fields):
                sys.exit(f"frozen_table: line {number} of {args.removed} does not have {width_of_line} fields")
            gates.append([field.replace("\\", "") for field in fields])
    if not gates:
        sys.exit(f"frozen_table: {args.removed} lists no removed cell")
    print(f"frozen_table: {len(gates)} removed cells", file=sys.stderr)

    # Write the table, one gate a line with its reason
    header, entry_of = (ECO_HEADER, eco_entry) if args.kind == "eco1" else (POWER_HEADER, power_entry)
    text = header.format(target=target, start=args.start)
    entries = sorted(entry_of(fields) for fields in gates)
    width = max(len(name) for name, _ in entries) + 3
    for name, comment in entries:
        entry = f'  "{name}",'
        text += f"{entry:<{width + 3}}# {comment}\n"
    text += "]\n"
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
