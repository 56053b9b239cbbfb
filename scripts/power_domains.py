#!/usr/bin/env python3
# Power by clock domain

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_cells  # noqa: E402

CLOCK_PORTS = ("core_clk", "phy_clk", "hclk")
ROW_MACRO = "fakeregfile_128x64"
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
MACRO_OUTPUTS = {"rdata_out", "rd_out"}


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Return {instance: (cell, {pin: [nets]})} of a flat structural netlist."""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        found = STATEMENT.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name = found.group(1), plain(found.group(2))
        pins = {}
        for pin, value in CONNECTION.findall(found.group(3)):
            value = re.sub(r"\d*'[bdh][0-9a-fA-FxzXZ_]+", " ", value)
            pins[pin] = [plain(net) for net in NET.findall(value)]
        instances[name] = (cell, pins)
    return instances


def read_directions(lib_dir, corner, cells_used):
    """Return {cell: {pin: direction}} from the kit's and the macros' Liberty, and the
    clock pin of each register, latch and clock gate."""
    directions = {}
    clocked = {}
    paths = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_*.lib*")) + \
        glob.glob(os.path.join(lib_dir, "fake*.lib"))
    for path in sorted(paths):
        for name, cell in read_cells(path, cells_used).items():
            directions[name] = {pin: data.get("direction") for pin, data in cell["pins"].items()}
            if cell["ff"] or cell["latch"] or cell["icg"]:
                clocked[name] = [pin for pin, data in cell["pins"].items()
                                 if data.get("clock") == "true" or data.get("clock_gate_clock_pin") == "true"]
    return directions, clocked


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                rows[row["instance"]] = (row["cell"], dynamic, float(row["leakage_w"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power_domains: line {number} of {path} cannot be read")
    if not rows:
        sys.exit(f"power_domains: {path} has no instance")
    return rows


def macro_energy(lib_dir):
    """Return the row-buffer macro's energy per toggle of rclk and of wclk in pJ."""
    text = open(os.path.join(lib_dir, f"{ROW_MACRO}.lib")).read()
    energy = {}
    for pin in ("rclk", "wclk"):
        block = re.search(r"pin\(%s\)\s*\{.*?rise_power.*?values\s*\(\"([\d.]+)" % pin, text, re.S)
        if not block:
            sys.exit(f"power_domains: no rise power on {ROW_MACRO}/{pin}")
        energy[pin] = float(block.group(1))
    return energy


def main():
    global ROW_MACRO
    parser = argparse.ArgumentParser(description="Split a sign-off power table by clock domain.")
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist of the same run")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--core-scale", type=float, default=1.0,
                        help="factor on core_clk's dynamic power, the ratio of the new frequency to the old")
    parser.add_argument("--periods", default="core_clk=1.0,phy_clk=1.28,hclk=4.0")
    parser.add_argument("--row-macro", default=ROW_MACRO, help="master of the row-buffer macros")
    arguments = parser.parse_args()
    ROW_MACRO = arguments.row_macro

    table = read_table(arguments.table)
    netlist = read_netlist(arguments.netlist)
    print(f"power_domains: {len(table)} instances in the table, {len(netlist)} in the netlist", flush=True)
    directions, clocked = read_directions(arguments.lib_dir, arguments.corner, {cell for cell, _ in netlist.values()})
    missing = sorted({cell for cell, _ in netlist.values()} - set(directions))
    if missing:
        sys.exit(f"power_domains: no Liberty for {missing[:3]}")

    def is_output(cell, pin):
        return directions[cell].get(pin) == "output" or pin in MACRO_OUTPUTS

    # Index drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell, pin):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Trace each clock pin back to the functional clock ports that reach it
    clock_pins = {}
    for name, (cell, pins) in netlist.items():
        for pin in pins:
            if pin in ("CLK", "rclk", "wclk", "clk"):
                clock_pins.setdefault(name, []).append(pin)
    memo = {}

    def roots(net, depth=0):
        if net in memo:
            return memo[net]
        if net in CLOCK_PORTS:
            return {net}
        found = set()
        if depth < 40 and net in driver:
            source, _ = driver[net]
            cell, pins = netlist[source]
            # A clock gate passes its clock pin only, and a register stops the trace
            if cell in clocked and not clocked[cell]:
                memo[net] = found
                return found
            for pin, others in pins.items():
                if cell in clocked and pin not in clocked[cell]:
                    continue
                if cell.startswith("DFF") or cell.startswith("SDF") or cell.startswith("DHL") or cell.startswith("DLL"):
                    continue
                if not is_output(cell, pin):
                    for other in others:
                        found |= roots(other, depth + 1)
        memo[net] = found
        return found

    domain = {}
    for name, pins in clock_pins.items():
        reached = set()
        for pin in pins:
            for net in netlist[name][1][pin]:
                reached |= roots(net)
        if reached:
            domain[name] = reached

    # Clock cells take the domain of the clock that they pass
    clock_cells = set()
    for net in list(memo):
        if memo[net] and net in driver:
            source = driver[net][0]
            clock_cells.add(source)
            domain[source] = set(memo[net])

    # Logic takes the domains of the registers and macros that launch into it
    reach = defaultdict(set)
    frontier = []
    for name, found in domain.items():
        if name in clock_cells:
            continue
        cell, pins = netlist[name]
        for pin, nets in pins.items():
            if is_output(cell, pin):
                frontier.extend((net, frozenset(found)) for net in nets)
    while frontier:
        net, found = frontier.pop()
        for name, _ in loads.get(net, []):
            if name in domain or name in clock_cells:
                continue
            if found <= reach[name]:
                continue
            reach[name] |= found
            cell, pins = netlist[name]
            for pin, outs in pins.items():
                if is_output(cell, pin):
                    frontier.extend((out, frozenset(reach[name])) for out in outs)

    periods = dict((key, float(value)) for key, value in (pair.split("=") for pair in arguments.periods.split(",")))
    energy = macro_energy(arguments.lib_dir)
    row_core_share = energy["rclk"] / periods["core_clk"] / (
        energy["rclk"] / periods["core_clk"] + energy["wclk"] / periods["phy_clk"])
    print(f"power_domains: row-buffer macro dynamic power split {100 * row_core_share:.1f} % core_clk "
          f"by its clock pins' energy at their frequencies", flush=True)

    # Add up each instance's power by domain
    totals = defaultdict(lambda: [0.0, 0.0])
    macros = defaultdict(lambda: [0.0, 0.0])
    unknown = 0
    for name, (cell, dynamic, leakage) in table.items():
        if cell == ROW_MACRO:
            shares = {"core_clk": row_core_share, "phy_clk": 1.0 - row_core_share}
        else:
            found = domain.get(name) or reach.get(name)
            if not found:
                unknown += 1
                shares = {"none": 1.0}
            else:
                shares = {key: 1.0 / len(found) for key in found}
        for key, share in shares.items():
            part = macros[key] if cell.startswith("fake") else totals[key]
            part[0] += share * dynamic * 1e3
            part[1] += share * leakage * 1e3

    print(f"{'domain':10s} {'part':6s} {'dynamic mW':>11s} {'leakage mW':>11s} {'total mW':>10s} {'scaled mW':>10s}")
    grand = scaled_grand = 0.0
    for key in sorted(set(totals) | set(macros)):
        scale = arguments.core_scale if key == "core_clk" else 1.0
        for label, part in (("cells", totals[key]), ("macros", macros[key])):
            dynamic, leakage = part
            if dynamic == 0.0 and leakage == 0.0:
                continue
            scaled = dynamic * scale + leakage
            grand += dynamic + leakage
            scaled_grand += scaled
            print(f"{key:10s} {label:6s} {dynamic:11.2f} {leakage:11.2f} {dynamic + leakage:10.2f} {scaled:10.2f}")
    print(f"{'total':10s} {'':6s} {'':11s} {'':11s} {grand:10.2f} {scaled_grand:10.2f}")
    # Each macro master's mean power, as measured and with its core_clk part scaled
    for master in sorted({cell for cell, _, _ in table.values() if cell.startswith("fake")}):
        rows = [(dynamic, leakage) for cell, dynamic, leakage in table.values() if cell == master]
        dynamic = sum(d for d, _ in rows) / len(rows) * 1e3
        leakage = sum(l for _, l in rows) / len(rows) * 1e3
        core_share = row_core_share if master == ROW_MACRO else 1.0
        scaled = dynamic * (core_share * arguments.core_scale + 1.0 - core_share) + leakage
        print(f"macro {master}: {len(rows)} instances, {dynamic + leakage:.3f} mW each, {scaled:.3f} mW scaled")
    print(f"power_domains: {unknown} instances in no domain (ties, spares, fill and taps), "
          f"core_clk's dynamic power scaled by {arguments.core_scale}")


if __name__ == "__main__":
    main()
