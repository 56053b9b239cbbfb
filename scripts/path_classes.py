#!/usr/bin/env python3
# Setup paths sorted by cause

import argparse
import re
import sys
from collections import Counter

# Classes in the order they are tried on a path
FANOUT_LIMIT = 16
REPAIR_CHAIN = 3
WIRE_SHARE = 0.25
WEAK_STAGE_PS = 60.0
WEAK_SLEW_PS = 80.0
DEPTH_LIMIT = 10


def read_paths(path):
    text = open(path).read()
    paths = []
    seen = set()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        name = re.search(r"Path Group: (.*)", block).group(1)
        if (name, end) in seen:
            continue
        seen.add((name, end))
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            sys.exit(f"path_classes: a path to {end} has no slack line")
        stages = []
        for line in block.splitlines():
            fields = line.split()
            # Lines: fanout cap slew delay time edge pin (cell), with fanout and cap on outputs only
            match = re.match(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
            if match and not fields[-1].startswith("(net)"):
                fanout, cap, slew, delay, time, _, pin, cell = match.groups()
                stages.append({"fanout": int(fanout) if fanout else None, "slew": float(slew),
                               "delay": float(delay), "pin": pin, "cell": cell, "output": fanout is not None})
        clocks = " ".join(re.findall(r"clocked by (\S+)\)", block))
        paths.append({"group": name.strip(), "clocks": clocks, "start": start, "end": end, "slack": float(slack.group(1)),
                      "stages": stages})
    return paths


def classify(path):
    if path["group"] in ("path delay", "asynchronous"):
        return "crossing bound"
    stages = path["stages"]
    outputs = [s for s in stages if s["output"]]
    inputs = [s for s in stages if not s["output"]]
    if any((s["fanout"] or 0) > FANOUT_LIMIT for s in outputs):
        return "fan-out"
    repair = sum(1 for s in outputs if re.match(r"(rebuffer|split|load_slew|max_cap|wire)\d", s["pin"]))
    if repair >= REPAIR_CHAIN:
        return "fan-out"
    wire = sum(s["delay"] for s in inputs)
    total = sum(s["delay"] for s in stages) or 1.0
    if wire / total > WIRE_SHARE:
        return "wire"
    if any(s["delay"] > WEAK_STAGE_PS and s["slew"] > WEAK_SLEW_PS for s in outputs[1:]):
        return "drive"
    if len(outputs) > DEPTH_LIMIT:
        return "logic depth"
    return "register to register, short"


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser(description="Sort the worst setup paths by cause.")
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=100.0, help="slack in ps under which a path counts")
    arguments = parser.parse_args()
    paths = read_paths(arguments.report)
    if not paths:
        sys.exit(f"path_classes: no path in {arguments.report}")
    print(f"path_classes: {len(paths)} paths read, those under {arguments.below} ps counted")
    counted = [p for p in paths if p["slack"] < arguments.below and (p["group"] == "core_clk" or "core_clk" in p["clocks"])]
    classes = Counter()
    units = {}
    worst = {}
    for path in counted:
        kind = classify(path)
        classes[kind] += 1
        units.setdefault(kind, Counter())[unit(path["end"])] += 1
        if kind not in worst or path["slack"] < worst[kind]["slack"]:
            worst[kind] = path
    print(f"{'class':28s} {'paths':>6s} {'worst ps':>9s}  endpoints by unit")
    for kind, number in classes.most_common():
        spread = ", ".join(f"{name} {n}" for name, n in units[kind].most_common(4))
        print(f"{kind:28s} {number:6d} {worst[kind]['slack']:9.1f}  {spread}")
    for kind, path in worst.items():
        levels = sum(1 for s in path["stages"] if s["output"])
        print(f"worst {kind}: {path['start']} -> {path['end']}, {path['slack']:.1f} ps, {levels} stages")


if __name__ == "__main__":
    main()
