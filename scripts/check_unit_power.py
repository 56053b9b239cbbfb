#!/usr/bin/env python3
# Unit power check

import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"check_unit_power: FAIL {message}", flush=True)
    return 1


# Count the macro instances of a DEF or a netlist
def count_macros(path, masters):
    with open(path) as handle:
        text = handle.read()
    counts = dict.fromkeys(masters, 0)
    if path.endswith(".v"):
        pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
    else:
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"no COMPONENTS section in {path}")
        text = section.group(1)
        pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)
    for master in pattern.findall(text):
        if master in counts:
            counts[master] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the unit's own power, less the limits' macro power, to a bound.")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--layout", required=True, help="final DEF or netlist (.v) that holds the macros")
    parser.add_argument("--max", type=float, required=True, help="bound on the unit's own power in mW")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        return fail(f"no figures.power_mw in {arguments.report}")
    print(f"check_unit_power: {arguments.report} gives {power:.2f} mW", flush=True)

    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_power = limits.get("power", {}).get("macro_mw")
    if not macro_power:
        return fail(f"no [power] macro_mw in {arguments.limits}")

    # Take each macro at the limits' own figure
    counts = count_macros(arguments.layout, macro_power)
    missing = [master for master, count in counts.items() if count == 0]
    if missing:
        return fail(f"no instance of {', '.join(missing)} in {arguments.layout}")
    macros = sum(counts[master] * float(macro_power[master]) for master in counts)
    parts = ", ".join(f"{counts[master]} x {macro_power[master]} mW {master}" for master in counts)
    print(f"check_unit_power: macros of {arguments.layout}: {parts}, {macros:.2f} mW", flush=True)

    unit = power - macros
    verdict = "PASS" if unit <= arguments.max else "FAIL"
    print(f"check_unit_power: {verdict} unit power {unit:.2f} mW (at most {arguments.max} mW)", flush=True)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A crash is no verdict, so it ends apart from a failed check
        print(f"check_unit_power: FAIL run: {error!r}", flush=True)
        sys.exit(2)
