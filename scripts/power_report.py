#!/usr/bin/env python3
"""Where the standard-cell power of a final design goes

Reads the sign-off's power table (one row an instance, with its cell and its internal,
switching and leakage power in watts on the workload at TT) and writes the power by
group, by component, by threshold class and by the kind of cell, and, given a second
table, the same figures side by side with the change.
"""

import argparse
import csv
import re
import sys

MACROS = ("fakeram", "fakeregfile")
FILL = ("FILLER", "DECAP", "TAPCELL")
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")

# Kinds of standard cell, by the instance names that the flow's steps give
KINDS = [
    ("clock buffers", lambda name, cell: re.match(r"(clkbuf|clkload|core_clk_|phy_clk_|hclk_)", name)),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("registers", lambda name, cell: cell.startswith(REGISTERS)),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("repair buffers", lambda name, cell: re.match(r"(rebuffer|split|load_slew|max_cap|max_length|wire)\d", name)),
    ("port buffers", lambda name, cell: re.match(r"(input|output|port_buffer)\d*", name)),
    ("ECO logic", lambda name, cell: name.startswith("eco1")),
    ("logic, drive above x1", lambda name, cell: re.search(r"x([2-9]|1[0-9])[a-z]*_ASAP7", cell)),
    ("logic", lambda name, cell: True),
]
GROUPS = {"clock buffers": "clock network", "clock gates": "clock network", "registers": "registers"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_table(path):
    rows = []
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"power_report: {path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except ValueError:
                sys.exit(f"power_report: line {number} of {path} has a value that is not a number")
            rows.append((row["instance"], row["cell"], values))
    if not rows:
        sys.exit(f"power_report: {path} has no instance")
    return rows


def classify(name, cell):
    """Group, kind and threshold class of one instance, or None for fill"""
    if cell.startswith(FILL):
        return None
    if cell.startswith(MACROS):
        return "macros", "macros", "macro"
    for kind, test in KINDS:
        if test(name, cell):
            break
    group = GROUPS.get(kind, "combinational")
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        sys.exit(f"power_report: no threshold class in cell {cell} of {name}")
    return group, kind, FLAVOURS[match.group(1)]


def summarise(rows):
    """Sums in mW and counts by group, kind, class and component"""
    sums = {}

    def add(key, values):
        entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index] * 1e3

    for name, cell, values in rows:
        classes = classify(name, cell)
        if classes is None:
            continue
        group, kind, flavour = classes
        add(("group", group), values)
        add(("kind", kind), values)
        add(("class", flavour), values)
        if group != "macros":
            add(("all", "standard cells"), values)
            add(("class_kind", f"{flavour} {kind}"), values)
        add(("all", "total"), values)
    return sums


def table(title, keys, before, after):
    lines = [title, ""]
    head = f"{'':<26}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}"
    if after is not None:
        head += f"{'cells':>8}{'total mW':>10}{'change':>9}"
    lines.append(head)
    for key in keys:
        first = before.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        line = f"{key[1]:<26}{first[0]:>8}{first[1]:>10.3f}{first[2]:>11.3f}{first[3]:>10.4f}{first[4]:>10.3f}"
        if after is not None:
            second = after.get(key, [0, 0.0, 0.0, 0.0, 0.0])
            line += f"{second[0]:>8}{second[4]:>10.3f}{second[4] - first[4]:>+9.3f}"
        lines.append(line)
    lines.append("")
    return lines


def gated_registers(netlist):
    """Registers whose clock pin hangs on the output of a clock gate, from a netlist"""
    text = open(netlist).read()
    cells = re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M)
    gated_nets, register_clocks = set(), {}
    for match in cells:
        cell, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        connections = dict(re.findall(r"\.(\w+)\(\s*\\?([^\s)]+)\s*\)", pins))
        if cell.startswith("ICG") and "GCLK" in connections:
            gated_nets.add(connections["GCLK"])
        elif cell.startswith(REGISTERS) and "CLK" in connections:
            register_clocks[name] = connections["CLK"]
    if not register_clocks:
        sys.exit(f"power_report: no register with a clock pin in {netlist}")
    return {name for name, net in register_clocks.items() if net in gated_nets}, set(register_clocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--after", help="a second table, of the design after a change")
    parser.add_argument("--netlist", help="the final netlist of the first table, to split the registers by clock gating")
    args = parser.parse_args()

    before = summarise(read_table(args.table))
    after = summarise(read_table(args.after)) if args.after else None
    present = set(before) | set(after or {})

    def keys(kind, order):
        return [(kind, name) for name in order if (kind, name) in present]

    lines = []
    lines += table("Power by group (mW, the macros' own model power without the limits' macro figure)",
                   keys("group", ["clock network", "registers", "combinational", "macros"])
                   + keys("all", ["standard cells", "total"]), before, after)
    lines += table("Standard-cell power by kind of cell",
                   keys("kind", [kind for kind, _ in KINDS]), before, after)
    lines += table("Power by threshold class", keys("class", ["RVT", "LVT", "SLVT", "macro"]), before, after)
    lines += table("Standard-cell power by threshold class and kind",
                   sorted(key for key in present if key[0] == "class_kind"), before, after)
    if args.netlist:
        gated, registers = gated_registers(args.netlist)
        sums = {"behind a clock gate": [0, 0.0], "clocked every cycle": [0, 0.0]}
        for name, cell, values in read_table(args.table):
            if name in registers:
                entry = sums["behind a clock gate" if name in gated else "clocked every cycle"]
                entry[0] += 1
                entry[1] += values[3] * 1e3
        lines += ["Registers of the first table by clock gating", ""]
        lines += [f"{key:<26}{count:>8}{total:>10.3f} mW" for key, (count, total) in sums.items()]
        lines.append("")
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
