#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import json
import os
import re
import sys

# Set the floorplan and scan targets
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
START_UTILIZATION = 48.0
START_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 60.0
STRIP_UTILIZATION = 45.0
STRIP_TOLERANCE = 8.0
HALO = 1.0
ROW_GAP = 4.0
CHANNEL = 16.0
WEST_OFFSET = (8.0, 12.0)
CLOCK_CORNER = 10.0
TEST_END = 50.0
MAX_CHAIN = 400
CHAIN_PORTS = 32
TOP_SIGNAL_LAYER = 7
IR_LIMITS = {"all layers": 3.0, "M8, M9": 1.5, "M5 to M7 and macro grid": 0.9, "rails": 0.6}
SIDEBAND_CHANNEL = CHANNEL
DIE_AREA_MAX = None
SPARES = None
STRIP_AREA_MIN = None
SIDEBAND_LANE = 8

# The compact derivative of release 2.0 (Caph-FXS specification, Compact derivative): its own
# starting utilization, a narrower west offset and sideband channel, a die-area bound and
# spare cells. Every other target is release 1.0's.
PLANS = {
    "release1": {},
    "compact": {
        "START_UTILIZATION": 57.4,
        "WEST_OFFSET": (3.0, 7.0),
        "SIDEBAND_CHANNEL": 12.0,
        "DIE_AREA_MAX": 17976.0,
        # share of the other standard cells' area in percent, and the register block's box
        # from x0, y0 to the strip's west edge and y1
        "SPARES": {"share": (0.7, 1.5), "registers": (45.0, 2.16, 40.0)},
    },
    # The 1.2 GHz grade (Caph-FXS specification, Speed grade): release 1.0's structure on an
    # outline of its own at 48%, release 2.0's spare cells with the strip at most at its share,
    # and the drop estimate at the grade's power, which the macros dominate
    "fast": {
        "DIE_AREA_MAX": 21588.0,
        "IR_LIMITS": {"all layers": 2.7, "M8, M9": 0.8, "M5 to M7 and macro grid": 1.8, "rails": 0.5},
        "SPARES": {"share": (0.7, 1.5), "registers": (45.0, 2.16, 40.0), "strip_at_most_share": True},
    },
    # The derivative with 64-word register files (Caph-FXS specification, 64-word register files):
    # the row-buffer macro and its lanes come from the plan file, the strip keeps at least release
    # 1.0's area and density, and the grid and spares are release 3.0's
    "banked": {
        "DIE_AREA_MAX": 25234.0,
        "STRIP_AREA_MIN": 7582.0,
        "STRIP_UTILIZATION": 44.2,
        "IR_LIMITS": {"all layers": 2.7, "M8, M9": 0.8, "M5 to M7 and macro grid": 1.8, "rails": 0.5},
        "SPARES": {"share": (0.7, 1.5), "registers": (45.0, 2.16, 40.0), "strip_at_most_share": True},
    },
}
SPARE_REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")

ROW_MACRO = "fakeregfile_128x64"
ROW_COUNT = 9
ROW_ARRANGEMENT = "band"
LANE_ROWS = []
MASK_MACRO = "fakeram7_64x28"
CLOCK_PORTS = {"core_clk", "phy_clk", "hclk"}
TEST_PORTS = re.compile(r"^(core_rst_n|phy_rst_n|hresetn|test_mode|scan_en|test_pulses_.*|scan_in\[\d+\]|scan_out\[\d+\])$")

results = []
skipped = []

# Items of the spare-cell and scan run on a final layout, whose placed utilization holds the
# clock, hold and repair cells added after placement
FINAL_ITEMS = re.compile(r"^(inputs|views|placed|spare cell.*|chain .*|every scan flop chained|unused chain outputs)$")
# A floorplan's items leave out the placement and the chains, which come later
FLOORPLAN_ITEMS = re.compile(r"^(?!(placed|placed utilization|compactor strip utilization|chain .*"
                             r"|every scan flop chained|unused chain outputs)$)")
ITEMS = None


def check(name, passed, detail):
    if ITEMS is not None and not ITEMS.match(name):
        skipped.append(name)
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Read the row-buffer entries of a plan file
def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                raise ValueError(f"unbalanced braces in {text!r}")
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
            continue
        else:
            word += char
        if not depth and char == "}":
            words.append(word)
            word = ""
    if depth:
        raise ValueError(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_plan(path):
    entries = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set plan\((\w+)\) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            entries[match.group(1)] = rest[1:end]
        else:
            entries[match.group(1)] = rest.split("\n", 1)[0].strip()
    settings = {}
    if "row_master" in entries:
        settings["ROW_MACRO"] = entries["row_master"]
    if "row_count" in entries:
        settings["ROW_COUNT"] = int(entries["row_count"])
    if "row_arrangement" in entries:
        settings["ROW_ARRANGEMENT"] = entries["row_arrangement"]
    if "lane_rows" in entries:
        settings["LANE_ROWS"] = [[int(lane) for lane in tcl_words(row)] for row in tcl_words(entries["lane_rows"])]
    if "channel" in entries:
        settings["CHANNEL"] = float(entries["channel"])
        settings["SIDEBAND_CHANNEL"] = float(entries.get("sideband_channel", entries["channel"]))
    return settings


# Read the cell and macro views
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


# Read the placed design
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": {}, "blockages": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = plain(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][plain(words[1])] = {
            "net": plain(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": special,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(plain(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][plain(words[1])] = {"connections": connections, "layers": layers}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for statement in special.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            design["special_layers"][plain(words[1])] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            box = tuple(int(v) / units for v in match.groups()[1:])
            design["blockages"].append((bool(match.group(1)), box))
    return design


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/3_place.def")
    parser.add_argument("--chains", default="build/pnr/scan_chains.json")
    parser.add_argument("--floorplan-report", default="build/pnr/reports/floorplan.rpt")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--plan", default="release1", choices=sorted(PLANS))
    parser.add_argument("--plan-file", help="the layout's plan file, by default flow/plans/PLAN.tcl where one exists")
    parser.add_argument("--items", default="all", choices=["all", "final", "floorplan"],
                        help="final: only the spare-cell and scan items, on a final layout; "
                             "floorplan: all but the placement and chain items, on a floorplan")
    parser.add_argument("--spare-changes", help="change list of the spares that a metal-only ECO takes")
    arguments = parser.parse_args()
    globals().update(PLANS[arguments.plan])
    global ITEMS, SPARE_CHANGES
    if arguments.items == "final":
        ITEMS = FINAL_ITEMS
    elif arguments.items == "floorplan":
        ITEMS = FLOORPLAN_ITEMS
    SPARE_CHANGES = read_changes(arguments.spare_changes) if arguments.spare_changes else None

    # Take the row-buffer macro and its arrangement from the plan file
    plan_file = arguments.plan_file or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                    "plans", f"{arguments.plan}.tcl")
    if arguments.plan_file and not os.path.exists(plan_file):
        check("inputs", False, f"{plan_file} is missing")
        return finish()
    if os.path.exists(plan_file):
        globals().update(read_plan(plan_file))
    if ROW_ARRANGEMENT == "lanes":
        print(f"plan {arguments.plan}: {ROW_COUNT} {ROW_MACRO} in lanes {LANE_ROWS}, channels of {CHANNEL} um", flush=True)

    wanted = [arguments.def_file, arguments.floorplan_report, arguments.flow]
    if arguments.items != "floorplan":
        wanted.insert(1, arguments.chains)
    for path in wanted:
        if not os.path.exists(path):
            check("inputs", False, f"{path} is missing")
            return finish()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(lef_dir, f"{ROW_MACRO}.lef"), os.path.join(lef_dir, f"{MASK_MACRO}.lef")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or len(lefs) < 5:
        check("inputs", False, f"cell views missing under {lef_dir}")
        return finish()
    print(f"reading {len(lefs)} views and {arguments.def_file}", flush=True)
    cells = read_lefs(lefs)
    design = read_def(arguments.def_file)
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    check("views", not unknown, f"{len(cells)} masters read" if not unknown else f"no view for {unknown[:5]}")
    if unknown:
        return finish()

    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Check the outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height,
          f"die {width:.3f} x {height:.3f} um, {aspect:.3f} to 1 (target {ASPECT} east-west)")
    if DIE_AREA_MAX is not None:
        check("die area", width * height <= DIE_AREA_MAX,
              f"{width * height:.1f} um2 (at most {DIE_AREA_MAX:.0f})")

    # Check the starting utilization that the floorplan stage measured
    with open(arguments.floorplan_report) as handle:
        report = handle.read()
    found = re.search(r"^utilization\s+([\d.]+) %", report, re.M)
    if found:
        start = float(found.group(1))
        check("starting utilization", abs(start - START_UTILIZATION) <= START_TOLERANCE,
              f"{start:.1f} % with scan flops, taps and macros (target {START_UTILIZATION} +- {START_TOLERANCE})")
    else:
        check("starting utilization", False, "no utilization line in the floorplan report")

    # Check the placed utilization, overall and in the compactor strip
    macros = {n: c for n, c in components.items() if cells[c["master"]]["class"].startswith("BLOCK")}
    row_macros = {n: c for n, c in macros.items() if c["master"] == ROW_MACRO}
    mask_macros = {n: c for n, c in macros.items() if c["master"] == MASK_MACRO}
    unplaced = [n for n, c in components.items() if c["x"] is None]
    check("placed", not unplaced, f"{len(components)} instances placed" if not unplaced else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    if unplaced and arguments.items != "floorplan":
        return finish()
    unplaced_macros = [n for n in macros if components[n]["x"] is None]
    if unplaced_macros:
        check("macros placed", False, f"{len(unplaced_macros)} unplaced, first {unplaced_macros[0]}")
        return finish()
    boxes = {n: box_of(c, cells) for n, c in components.items() if c["x"] is not None}
    fill = re.compile(r"^(FILLER|DECAP)")
    in_use = [n for n, c in components.items() if not fill.match(c["master"])]
    used = [n for n in in_use if n in boxes]
    total = sum((boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1]) for n in used)
    placed = 100.0 * total / core_area
    check("placed utilization", placed <= PLACED_UTILIZATION_MAX,
          f"{placed:.1f} % of the core (at most {PLACED_UTILIZATION_MAX})")
    strip = None
    if len(row_macros) == ROW_COUNT:
        # Lanes leave no sideband channel, so the strip starts at the band's east edge
        band_east = max(boxes[n][2] for n in row_macros) + (SIDEBAND_CHANNEL if ROW_ARRANGEMENT == "band" else 0.0)
        strip = (band_east, core[1], core[2], core[3])
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        if STRIP_AREA_MIN is not None:
            check("compactor strip area", strip_area >= STRIP_AREA_MIN,
                  f"{strip_area:.1f} um2, {strip[2] - strip[0]:.1f} x {strip[3] - strip[1]:.1f} um "
                  f"(at least {STRIP_AREA_MIN:.0f})")
        strip_used = sum(overlap_area(boxes[n], strip) for n in used)
        strip_percent = 100.0 * strip_used / strip_area
        check("compactor strip utilization", abs(strip_percent - STRIP_UTILIZATION) <= STRIP_TOLERANCE,
              f"{strip_percent:.1f} % over x {strip[0]:.1f} to {strip[2]:.1f} um (target {STRIP_UTILIZATION} +- {STRIP_TOLERANCE})")

    if SPARES is not None:
        check_spares(design, cells, boxes, core, strip, in_use)

    # Check the keep-outs round the macros
    halos = {n: (b[0] - HALO + 0.01, b[1] - HALO + 0.01, b[2] + HALO - 0.01, b[3] + HALO - 0.01)
             for n, b in boxes.items() if n in macros}
    intruders = [(n, m) for n in used if n not in macros for m, h in halos.items() if overlap(boxes[n], h)]
    rows_in = [r for r in design["rows"] for h in halos.values() if overlap(r, h)]
    check("macro keep-outs", not intruders and not rows_in,
          f"no rows or cells within {HALO} um of {len(macros)} macros" if not intruders and not rows_in
          else f"{len(intruders)} cells and {len(rows_in)} rows inside a keep-out, first {intruders[:1]}")
    soft = [b for s, b in design["blockages"] if s]
    check("channel mouths", len(soft) >= 3, f"{len(soft)} soft blockages over the shared channels' mouths")

    # Check the pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["x"], pin["y"]
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        west, east, south = abs(x - die[0]) < 0.5, abs(x - die[2]) < 0.5, abs(y - die[1]) < 0.5
        if name.startswith("phy_rx_") and not west:
            wrong.append(f"{name} not on the west edge")
        elif name.startswith("cli_") and not east:
            wrong.append(f"{name} not on the east edge")
        elif name.startswith("ahb_") and not south:
            wrong.append(f"{name} not on the south edge")
        elif name in CLOCK_PORTS | {"scan_clk"} and not (south and x - die[0] <= CLOCK_CORNER):
            wrong.append(f"{name} not at the south-west corner")
        elif TEST_PORTS.match(name) and not (south and x - die[0] <= TEST_END):
            wrong.append(f"{name} not at the west end of the south edge")
    check("pin sides", not wrong, f"{len(design['pins'])} pins on their sides" if not wrong else f"{len(wrong)} misplaced, first {wrong[:3]}")

    # Check the macro rows, orientation and facing pairs
    check("macro count", len(row_macros) == ROW_COUNT and len(mask_macros) == 2,
          f"{len(row_macros)} row-buffer and {len(mask_macros)} mask macros")
    if len(row_macros) == ROW_COUNT and len(mask_macros) == 2:
        if ROW_ARRANGEMENT == "lanes":
            check_lanes(row_macros, mask_macros, boxes, core)
        else:
            check_macros(row_macros, mask_macros, boxes, core)

    # Check the scan chains
    if arguments.items != "floorplan":
        with open(arguments.chains) as handle:
            chains = json.load(handle)
        check_chains(chains, design, cells)

    # Check the routing layers in the flow's settings and in the design
    check_layers(arguments.flow, design)

    # Check the static drop at the floorplan
    lines = re.findall(r"^(VDD|VSS)\s+(.+?)\s+([\d.]+) %$", report, re.M)
    if len(lines) < 2 * len(IR_LIMITS):
        check("static drop", False, "the floorplan report has no complete drop table")
    for net, label, value in lines:
        limit = IR_LIMITS.get(label)
        if limit is None:
            check("static drop", False, f"unknown line {net} {label}")
        else:
            check(f"static drop {net} {label}", float(value) <= limit, f"{float(value):.2f} % (at most {limit})")
    return finish()


def check_macros(row_macros, mask_macros, boxes, core):
    bank = {}
    for name in row_macros:
        found = re.search(r"(\d+)\D*$", name)
        bank[name] = int(found.group(1)) if found else -1
    upright = [n for n, c in row_macros.items() if c["orient"] not in ("N", "FN")]
    check("macro orientation", not upright, "all nine upright, R0 or MY" if not upright else f"turned: {upright}")
    levels = sorted({round(boxes[n][1], 3) for n in row_macros})
    if len(levels) != 2:
        check("macro rows", False, f"{len(levels)} rows of row-buffer macros, not two")
        return
    low, top = levels
    top_row = sorted((n for n in row_macros if round(boxes[n][1], 3) == top), key=lambda n: boxes[n][0])
    low_row = sorted((n for n in row_macros if round(boxes[n][1], 3) == low), key=lambda n: boxes[n][0])
    gap = boxes[top_row[0]][1] - boxes[low_row[0]][3]
    against_top = abs(boxes[top_row[0]][3] - core[3]) < 0.3
    check("macro rows", len(top_row) == 5 and len(low_row) == 4 and abs(gap - ROW_GAP) < 0.2 and against_top,
          f"{len(top_row)} against the top edge ({'flush' if against_top else 'not flush'}), {len(low_row)} below with a {gap:.3f} um gap")
    for label, row in (("top", top_row), ("lower", low_row)):
        offset = boxes[row[0]][0] - core[0]
        check(f"{label} row start", WEST_OFFSET[0] <= offset <= WEST_OFFSET[1],
              f"{offset:.2f} um from the west edge of the core")
        faults = []
        for west, east in zip(row[0::2], row[1::2]):
            if row_macros[west]["orient"] != "FN" or row_macros[east]["orient"] != "N":
                faults.append(f"{west} and {east} do not face each other")
            elif boxes[east][0] - boxes[west][2] < CHANNEL - 0.01:
                faults.append(f"channel of {boxes[east][0] - boxes[west][2]:.2f} um between {west} and {east}")
        check(f"{label} row facing pairs", not faults, f"{len(row) // 2} pairs with channels of at least {CHANNEL} um" if not faults else faults[0])
    sideband = top_row[-1]
    clear = all(boxes[n][0] >= boxes[sideband][2] + SIDEBAND_CHANNEL - 0.01 for n in mask_macros)
    check("sideband macro", bank[sideband] == 8 and row_macros[sideband]["orient"] == "FN" and clear,
          f"bank {bank[sideband]} at the east end, pins facing east over a {SIDEBAND_CHANNEL} um channel")
    middle = (core[1] + core[3]) / 2.0
    band_east = boxes[sideband][2] + SIDEBAND_CHANNEL
    faults = [n for n in mask_macros if boxes[n][0] < band_east - 0.01 or abs((boxes[n][1] + boxes[n][3]) / 2.0 - middle) > 10.0]
    check("mask macros", not faults, "both in the compactor strip at mid-height" if not faults else f"misplaced: {faults}")


def check_lanes(row_macros, mask_macros, boxes, core):
    # Each lane is a facing pair, bank 0 mirrored on the west and bank 1 upright on the east
    position = {}
    for name in row_macros:
        found = re.search(r"g_macro\[(\d+)\].*g_bank\[(\d+)\]", name)
        position[name] = (int(found.group(1)), int(found.group(2))) if found else None
    unnamed = [n for n, p in position.items() if p is None]
    check("macro lanes", not unnamed and len(set(position.values())) == ROW_COUNT,
          f"{ROW_COUNT} macros named by lane and bank" if not unnamed else f"no lane or bank in {unnamed[:2]}")
    if unnamed:
        return
    upright = [n for n, c in row_macros.items() if c["orient"] not in ("N", "FN")]
    check("macro orientation", not upright, f"all {ROW_COUNT} upright, R0 or MY" if not upright else f"turned: {upright[:3]}")

    levels = sorted({round(boxes[n][1], 3) for n in row_macros}, reverse=True)
    rows = [sorted((n for n in row_macros if round(boxes[n][1], 3) == level), key=lambda n: boxes[n][0]) for level in levels]
    gaps = [boxes[upper[0]][1] - boxes[lower[0]][3] for upper, lower in zip(rows, rows[1:])]
    against_top = abs(boxes[rows[0][0]][3] - core[3]) < 0.3
    sizes = [len(row) for row in rows]
    wanted = [2 * len(lanes) for lanes in LANE_ROWS]
    gap_text = ", ".join(f"{gap:.3f}" for gap in gaps) or "none"
    check("macro rows", sizes == wanted and all(abs(gap - ROW_GAP) < 0.2 for gap in gaps) and against_top,
          f"rows of {sizes} macros (plan {wanted}), top row {'flush with' if against_top else 'not flush with'} "
          f"the top edge, gaps of {gap_text} um (target {ROW_GAP})")
    if sizes != wanted:
        return

    labels = ["top", "middle", "bottom"] if len(rows) == 3 else [f"row {index + 1}" for index in range(len(rows))]
    for label, row, lanes in zip(labels, rows, LANE_ROWS):
        offset = boxes[row[0]][0] - core[0]
        check(f"{label} row start", WEST_OFFSET[0] <= offset <= WEST_OFFSET[1],
              f"{offset:.2f} um from the west edge of the core")
        order = []
        channels = []
        for west, east, lane in zip(row[0::2], row[1::2], lanes):
            if position[west] != (lane, 0) or position[east] != (lane, 1):
                order.append(f"lane {lane} expected, found {position[west]} and {position[east]} (lane, bank)")
            elif row_macros[west]["orient"] != "FN" or row_macros[east]["orient"] != "N":
                order.append(f"lane {lane} is {row_macros[west]['orient']} and {row_macros[east]['orient']}, not MY and R0")
            channel = boxes[east][0] - boxes[west][2]
            if channel < CHANNEL - 0.01:
                channels.append(f"lane {lane} has a channel of {channel:.3f} um")
        check(f"{label} row lanes", not order,
              f"lanes {lanes}, each bank 0 MY west of bank 1 R0" if not order else order[0])
        check(f"{label} row channels", not channels,
              f"{len(lanes)} channels of at least {CHANNEL} um between facing pin edges" if not channels else channels[0])

    # The sideband lane stands at the east end of its row, nearest the mask read
    planned = [index for index, lanes in enumerate(LANE_ROWS) if SIDEBAND_LANE in lanes]
    found = [index for index, row in enumerate(rows) if position[row[-1]] == (SIDEBAND_LANE, 1)
             and position[row[-2]] == (SIDEBAND_LANE, 0)]
    wanted_row = planned[0] if planned and LANE_ROWS[planned[0]][-1] == SIDEBAND_LANE else None
    check("sideband lane", wanted_row is not None and found == [wanted_row],
          f"lane {SIDEBAND_LANE} at the east end of the {labels[wanted_row]} row" if wanted_row is not None and found == [wanted_row]
          else f"lane {SIDEBAND_LANE} ends rows {[labels[index] for index in found]}, "
               f"planned at the east end of row {planned}")

    band_east = max(boxes[n][2] for n in row_macros)
    middle = (core[1] + core[3]) / 2.0
    faults = [n for n in mask_macros if boxes[n][0] < band_east - 0.01 or abs((boxes[n][1] + boxes[n][3]) / 2.0 - middle) > 10.0]
    check("mask macros", not faults, f"both in the compactor strip east of x {band_east:.3f} um at mid-height"
          if not faults else f"misplaced: {faults}")


def read_changes(path):
    # Each spare pin of the list with its net; an output also takes over its listed loads
    changes = {}
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "spare,type,cluster,pin,net,loads,signal":
            check("spare change list", False, f"unexpected header in {path}")
            return {}
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                check("spare change list", False, f"a row of {path} has {len(fields)} fields")
                continue
            spare, _, _, pin, net, loads, _ = fields
            changes.setdefault(spare, {})[pin] = (net, [load for load in loads.split(";") if load])
    return changes


SPARE_CHANGES = None


def check_spares(design, cells, boxes, core, strip, used):
    # Spare cells: combinational, fixed before placement, every input on a spare tie cell's
    # net, every output open, about 1 % of the other cells' area and denser in the compactor
    # strip and the register block than elsewhere
    components = design["components"]
    spares = sorted(n for n in components if n.startswith("spare_"))
    check("spare cells", bool(spares), f"{len(spares)} spare instances" if spares else "no instance named spare_*")
    if not spares:
        return
    registers = [n for n in spares if SPARE_REGISTER.match(components[n]["master"])
                 or cells[components[n]["master"]]["class"].startswith("BLOCK")]
    check("spare cells combinational", not registers,
          "no register, latch, clock gate or macro among them" if not registers else f"{len(registers)} not combinational, first {registers[0]}")
    loose = [n for n in spares if components[n]["status"] not in ("FIXED", "FIRM")]
    check("spare cells fixed", not loose, "every one fixed in place" if not loose else f"{len(loose)} not fixed, first {loose[0]}")
    ties = {n for n in spares if components[n]["master"].startswith(("TIELO", "TIEHI"))}
    tie_nets = set()
    pins_of = {}
    for net, data in design["nets"].items():
        for component, pin in data["connections"]:
            pins_of.setdefault(component, {})[pin] = net
            if component in ties:
                tie_nets.add(net)
    faults = []
    listed = SPARE_CHANGES or {}
    for name in sorted(set(listed) - set(spares)):
        faults.append(f"{name} of the change list is no spare cell")
    for name in spares:
        if name in ties:
            continue
        changed = listed.get(name, {})
        for pin, direction in cells[components[name]["master"]]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of.get(name, {}).get(pin)
            if pin in changed:
                wanted, loads = changed[pin]
                if net is None or plain(net) != wanted:
                    faults.append(f"{name}/{pin} is on {net}, not on {wanted}")
                elif direction == "OUTPUT":
                    readers = {f"{spare}/{p}" for spare, pins in listed.items() for p, (n, _) in pins.items()
                               if n == wanted and p != pin}
                    expected = readers | set(loads) | {f"{name}/{pin}"}
                    found = {plain(f"{c}/{p}") for c, p in design["nets"][net]["connections"]}
                    if found != expected:
                        faults.append(f"{name}/{pin} drives {sorted(found - expected)[:2]} and misses {sorted(expected - found)[:2]}")
                continue
            if direction == "INPUT" and net not in tie_nets:
                faults.append(f"{name}/{pin} is not tied")
            if direction == "OUTPUT" and net is not None and len(design["nets"][net]["connections"]) > 1:
                faults.append(f"{name}/{pin} drives a load")
    taken = f", {len(listed)} taken as the change list gives" if listed else ""
    check("spare cell pins", not faults and bool(ties),
          f"inputs held by {len(ties)} tie cells, outputs open{taken}" if not faults and ties else (faults[:2] or ["no spare tie cell"]))

    def area(name):
        if name not in boxes:
            width, height = cells[components[name]["master"]]["size"]
            return width * height
        box = boxes[name]
        return (box[2] - box[0]) * (box[3] - box[1])

    spare_area = sum(area(n) for n in spares)
    other = sum(area(n) for n in used if not n.startswith("spare_")
                and not cells[components[n]["master"]]["class"].startswith("BLOCK")
                and not components[n]["master"].startswith("TAPCELL"))
    share = 100.0 * spare_area / other if other else 0.0
    low, high = SPARES["share"]
    check("spare cell area", low <= share <= high,
          f"{spare_area:.1f} um2, {share:.2f} % of the other cells' {other:.0f} um2 (target {low} to {high})")
    if strip is None:
        check("spare cell spread", False, "no compactor strip to compare with")
        return
    x0, y0, y1 = SPARES["registers"]
    regions = {"compactor strip": strip, "register block": (x0, y0, strip[0], y1)}
    rest_box_area = (core[2] - core[0]) * (core[3] - core[1]) - sum(
        (b[2] - b[0]) * (b[3] - b[1]) for b in regions.values())
    in_region = {label: sum(overlap_area(boxes[n], box) for n in spares) for label, box in regions.items()}
    rest = spare_area - sum(in_region.values())
    rest_density = rest / rest_box_area
    lines = []
    denser = True
    core_density = spare_area / ((core[2] - core[0]) * (core[3] - core[1]))
    for label, box in regions.items():
        density = in_region[label] / ((box[2] - box[0]) * (box[3] - box[1]))
        if label == "compactor strip" and SPARES.get("strip_at_most_share"):
            # A wire-bound strip takes no more than its share of the area
            denser = denser and density <= core_density
        else:
            denser = denser and density > rest_density
        lines.append(f"{label} {1000 * density:.2f}")
    rule = (f"the strip at most the core's {1000 * core_density:.2f}, the register block above "
            if SPARES.get("strip_at_most_share") else "each above ")
    check("spare cell spread", denser,
          f"{', '.join(lines)} um2 per 1,000 um2, {rule}{1000 * rest_density:.2f} elsewhere")


def trace_clock(net_name, design, cells, drivers, seen):
    ports = set()
    if net_name in seen or len(seen) > 200:
        return ports
    seen.add(net_name)
    for component, pin in design["nets"].get(net_name, {"connections": []})["connections"]:
        if component == "PIN":
            ports.add(pin)
    for component, pin in drivers.get(net_name, []):
        master = design["components"][component]["master"]
        if re.match(r"^(DFF|SDF|ASYNC|DHL|DLL)", master):
            continue
        for other, direction in cells[master]["pins"].items():
            if direction == "INPUT" and other not in ("VDD", "VSS"):
                net = design["pin_net"].get((component, other))
                if net:
                    ports |= trace_clock(net, design, cells, drivers, seen)
    return ports


def check_chains(chains, design, cells):
    components = design["components"]
    pin_net = {}
    drivers = {}
    for net, data in design["nets"].items():
        for component, pin in data["connections"]:
            if component == "PIN":
                continue
            pin_net[(component, pin)] = net
            master = components.get(component, {}).get("master")
            if master and cells[master]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((component, pin))
    design["pin_net"] = pin_net
    clock_cache = {}
    passes = {}
    for net, data in design["nets"].items():
        for component, pin in data["connections"]:
            if component == "PIN" or pin != "A":
                continue
            master = components[component]["master"]
            if re.match(r"^(BUF|HB)", master):
                passes.setdefault(net, []).append((pin_net.get((component, "Y")), 0))
            elif re.match(r"^(INV|CKINV)", master):
                passes.setdefault(net, []).append((pin_net.get((component, "Y")), 1))

    # Repairs may buffer a link or rebuild it from an equal signal through inverters,
    # so a link reaches every net behind buffers and pairs of inverters
    def reach(net):
        found, frontier = {(net, 0)}, [(net, 0)]
        while frontier:
            following = []
            for current, parity in frontier:
                for target, inverts in passes.get(current, []):
                    state = (target, parity ^ inverts)
                    if target and state not in found:
                        found.add(state)
                        following.append(state)
            frontier = following
        return {n for n, parity in found if parity == 0}

    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    listed = chains.get("chains", [])
    check("chain count", 0 < len(listed) <= CHAIN_PORTS, f"{len(listed)} chains on {CHAIN_PORTS} chain ports")
    lengths = [len(c["flops"]) for c in listed]
    check("chain length", lengths and max(lengths) <= MAX_CHAIN,
          f"longest {max(lengths) if lengths else 0} flops (at most {MAX_CHAIN})")

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        if net not in clock_cache:
            clock_cache[net] = trace_clock(net, design, cells, drivers, set()) & CLOCK_PORTS
        return clock_cache[net]

    domain_faults = []
    link_faults = []
    end_faults = []
    in_chains = set()
    for chain in listed:
        index = chain["index"]
        flops = chain["flops"]
        in_chains.update(flops)
        if len(flops) != chain.get("length"):
            link_faults.append(f"chain {index} lists {len(flops)} flops under length {chain.get('length')}")
        previous = port_net.get(f"scan_in[{index}]")
        domains = set()
        for name in flops:
            if name not in components or not components[name]["master"].startswith("SDF"):
                link_faults.append(f"chain {index}: {name} is not a scan flop in the design")
                break
            if previous is None or pin_net.get((name, "SI")) not in reach(previous):
                link_faults.append(f"chain {index}: SI of {name} is not on the previous link")
                break
            previous = pin_net.get((name, "QN"))
            domains |= {frozenset(clock_of(name))}
        if len(domains) != 1 or len(next(iter(domains))) != 1:
            domain_faults.append(f"chain {index} reaches {sorted(sorted(d) for d in domains)}")
        elif next(iter(next(iter(domains)))) != chain.get("clock"):
            domain_faults.append(f"chain {index} is on {sorted(next(iter(domains)))}, not {chain.get('clock')}")
        out_net = port_net.get(f"scan_out[{index}]")
        if previous is None or out_net not in reach(previous):
            link_faults.append(f"chain {index}: scan_out[{index}] is not driven from the last flop")
        if flops:
            last = flops[-1]
            if is_first_stage(last, design, cells, drivers, clock_of):
                end_faults.append(f"chain {index} ends on {last}")
    check("chain domains", not domain_faults, "each chain on one functional clock" if not domain_faults else domain_faults[0])
    check("chain links", not link_faults, f"{sum(lengths)} flops linked from scan_in to scan_out" if not link_faults else link_faults[0])
    check("chain ends", not end_faults, "no chain ends on a synchronizer's first stage" if not end_faults else end_faults[0])
    loose = sorted(n for n, c in components.items() if c["master"].startswith("SDF") and n not in in_chains)
    check("every scan flop chained", not loose, "no scan flop outside a chain" if not loose else f"{len(loose)} outside, first {loose[0]}")
    tied = []
    for index in range(len(listed), CHAIN_PORTS):
        if not tied_low(port_net.get(f"scan_out[{index}]"), drivers, components, pin_net):
            tied.append(f"scan_out[{index}]")
    check("unused chain outputs", not tied, f"{CHAIN_PORTS - len(listed)} tied low" if not tied else f"not tied low: {tied[:3]}")


def tied_low(net, drivers, components, pin_net):
    # Walk back through buffers and inverters to a tie cell of the right sense
    inverted = False
    for _ in range(8):
        feeds = drivers.get(net, [])
        if len(feeds) != 1:
            return False
        master = components[feeds[0][0]]["master"]
        if master.startswith("TIELO"):
            return not inverted
        if master.startswith("TIEHI"):
            return inverted
        if re.match(r"^(BUF|HB)", master):
            net = pin_net.get((feeds[0][0], "A"))
        elif re.match(r"^(INV|CKINV)", master):
            net = pin_net.get((feeds[0][0], "A"))
            inverted = not inverted
        else:
            return False
    return False


def is_first_stage(name, design, cells, drivers, clock_of):
    # Walk back from D and on from QN through at most three cells to the nearest registers
    pin_net = design["pin_net"]
    registers = re.compile(r"^(DFF|SDF|ASYNC)")

    def near(start, direction):
        found, frontier = set(), [start]
        for _ in range(3):
            following = []
            for net in frontier:
                if direction == "back":
                    ends = drivers.get(net, [])
                else:
                    ends = [(c, p) for c, p in design["nets"].get(net, {"connections": []})["connections"]
                            if c != "PIN" and cells[design["components"][c]["master"]]["pins"].get(p) == "INPUT"]
                for component, pin in ends:
                    master = design["components"][component]["master"]
                    if registers.match(master):
                        found.add(component)
                        continue
                    # A macro's read data is launched by its read port's clock, which is the
                    # reader's own, so a register behind a macro is no synchronizer
                    if cells[master]["class"].startswith("BLOCK"):
                        continue
                    wanted = "INPUT" if direction == "back" else "OUTPUT"
                    following += [pin_net.get((component, p)) for p, d in cells[master]["pins"].items() if d == wanted]
            frontier = [n for n in following if n]
        return found

    own = clock_of(name)
    sources = near(pin_net.get((name, "D")), "back")
    loads = near(pin_net.get((name, "QN")), "forward") - {name}
    foreign = any(clock_of(source) != own for source in sources)
    holds = name in sources
    return foreign and not holds and len(loads) == 1 and clock_of(next(iter(loads))) == own


def check_layers(flow_dir, design):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            text = handle.read()
        settings += [(path, int(top)) for top in re.findall(r"set_routing_layers\s+-signal\s+M\d+-M(\d+)", text)]
        settings += [(path, int(layer)) for layer in re.findall(r"-(?:hor|ver)_layers\s+\{?M(\d+)", text)]
    high = [s for s in settings if s[1] > TOP_SIGNAL_LAYER]
    check("flow routing layers", settings and not high,
          f"{len(settings)} settings, none above M{TOP_SIGNAL_LAYER}" if settings and not high else f"no setting found or above M{TOP_SIGNAL_LAYER}: {high}")
    pins_high = [n for n, p in design["pins"].items() if not p["special"] and p["layer"] and int(p["layer"][1:]) > TOP_SIGNAL_LAYER]
    wires_high = [n for n, d in design["nets"].items() if any(int(l[1:]) > TOP_SIGNAL_LAYER for l in d["layers"])]
    special_signal = [n for n in design["special_layers"] if n not in ("VDD", "VSS")]
    upper = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    check("signal layers", not pins_high and not wires_high and not special_signal,
          f"no signal pin or wire above M{TOP_SIGNAL_LAYER}" if not (pins_high or wires_high or special_signal)
          else f"pins {pins_high[:3]} wires {wires_high[:3]} special signal nets {special_signal[:3]}")
    check("power layers", {"M8", "M9"} <= upper, f"supply wiring on {sorted(upper, key=lambda l: int(l[1:]))}")


def finish():
    passed = sum(results)
    failed = len(results) - passed
    if skipped:
        print(f"not in this run's items, so not checked: {', '.join(sorted(set(skipped)))}", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A crash is no verdict, so it ends apart from a failed check
        print(f"FAIL run: {error!r}", flush=True)
        sys.exit(2)
