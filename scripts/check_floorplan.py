#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# DEF orientation names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
TURNED = {"R90", "R270", "MX90", "MY90"}

PIN_SIDES = [
    ("west",  [r"s_axis_\w+"]),
    ("east",  [r"m_axis_\w+"]),
    ("south", [r"core_clk", r"fab_clk", r"core_rst_n", r"fab_rst_n", r"sb_enable", r"sb_idle",
               r"sb_done", r"sb_error", r"scan_\w+"]),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"SKIP  {name:<24} {detail}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def make_settings(path):
    """Plain assignments of a make file; later ones win, includes are not read."""
    settings = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+|override\s+export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(3)
    return settings


def outline_record(path):
    record = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.partition(" ")
        record[key] = value.strip()
    for key in ("core_area_um", "die_area_um", "utilization_pct", "cell_area_um2", "macro_area_um2"):
        if key not in record:
            raise ValueError(f"{path}: no {key}")
    return record


def lef_macros(folder):
    """{master: (width, height, {pin: (x, y) centre}, {pin: direction})} from every LEF."""
    macros = {}
    for path in sorted(folder.glob("*.lef")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise ValueError(f"no LEF macro in {folder}")
    return macros


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, _ = map(int, match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }

    pins = {}
    for entry in sections(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    blockages = []
    for entry in sections(text, "BLOCKAGES").split(";"):
        match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            blockages.append([int(value) / units for value in match.groups()[1:]])

    nets = {}
    for entry in sections(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def placed_box(component, lef):
    width, height, _ = lef[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placed_pin(component, lef, pin):
    """Centre of a macro pin after the placement orientation."""
    width, height, pins = lef[component["master"]]
    x, y = pins[pin]
    orient = component["orient"]
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    return component["x"] + x, component["y"] + y


def pins_face_east(component, lef):
    width, _, pins = lef[component["master"]]
    signal = [x for name, (x, _) in pins.items() if name not in ("VDD", "VSS")]
    west_in_lef = sum(signal) / len(signal) < width / 2
    flipped = component["orient"] in ("MY", "R180")
    return west_in_lef == flipped


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_outline(report, design, outline, settings):
    core = [float(value) for value in outline["core_area_um"].split()]
    die = [float(value) for value in outline["die_area_um"].split()]
    report.check(all(abs(a - b) < 0.001 for a, b in zip(die, design["die"])), "die",
                 f"DEF {design['die']} against outline {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect_target = float(settings["OUTLINE_ASPECT"])
    report.check(abs(width / height - aspect_target) <= 0.01, "aspect",
                 f"core {width:.3f} x {height:.3f} um, {width / height:.4f}:1, target {aspect_target}:1")
    target = float(settings["OUTLINE_UTILIZATION"])
    start = (float(outline["cell_area_um2"]) + float(outline["macro_area_um2"])) / (width * height) * 100
    report.check(abs(start - target) <= 1.0, "start utilization",
                 f"{start:.2f}% of the core at synthesis, target {target:.0f}% +-1")
    return core


def check_placed_utilization(report, design, lef, core, start_limit):
    area = 0.0
    missing = set()
    for component in design["components"].values():
        # Fill fills the rows after routing and is not counted
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["master"] not in lef:
            missing.add(component["master"])
            continue
        width, height, _ = lef[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.check(not missing, "cell views", f"{len(missing)} masters without a LEF size {sorted(missing)[:3]}")
    placed = area / core_area * 100
    report.check(placed <= start_limit, "placed utilization",
                 f"{placed:.2f}% after scan, taps and repair, ceiling {start_limit:.0f}%")
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    report.check(not unplaced, "all placed", f"{len(unplaced)} unplaced components {unplaced[:3]}")


def check_macros(report, design, lef, core, settings, streams):
    dict_master = settings["DICT_MACRO"]
    stack_master = settings["STACK_MACRO"]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    channel_min = float(settings["MACRO_CHANNEL_MIN"])
    channel_wide = float(settings["MACRO_CHANNEL"])
    row_min = float(settings["ROW_MIN_LENGTH"])

    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (dict_master, stack_master)}
    dicts = [name for name, component in macros.items() if component["master"] == dict_master]
    stacks = [name for name, component in macros.items() if component["master"] == stack_master]
    report.check(len(dicts) == 2 * streams and len(stacks) == streams, "macro count",
                 f"{len(dicts)} dictionary and {len(stacks)} stack macros for {streams} streams")

    turned = [name for name, component in macros.items() if component["orient"] in TURNED]
    report.check(not turned, "no turned macro", f"{len(turned)} turned {turned[:2]}")
    wrong = [name for name in dicts if macros[name]["orient"] not in ("MX", "R180")]
    report.check(not wrong, "dictionary orient", f"MX or R180, {len(wrong)} otherwise {wrong[:2]}")
    wrong = [name for name in stacks if macros[name]["orient"] not in ("R0", "MY")]
    report.check(not wrong, "stack orient", f"R0 or MY, {len(wrong)} otherwise {wrong[:2]}")

    boxes = {name: placed_box(component, lef) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6
               or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.check(not outside, "macros in core", f"{len(outside)} outside {outside[:2]}")

    site = 0.054
    off_grid = [name for name, box in boxes.items()
                if abs(((box[0] - core[0]) / site) - round((box[0] - core[0]) / site)) > 1e-3]
    report.check(not off_grid, "macro x on sites", f"{len(off_grid)} off the site grid {off_grid[:2]}")
    off_track = []
    for name, component in macros.items():
        _, y = placed_pin(component, lef, "clk")
        if abs(((y - 0.012) / 0.048) - round((y - 0.012) / 0.048)) > 1e-3:
            off_track.append(name)
    report.check(not off_track, "pins on M4 tracks", f"{len(off_track)} clock pins off track {off_track[:2]}")

    # Control pins of the dictionary row near its lower edge
    if dicts:
        row_low = min(boxes[name][1] for name in dicts)
        reach = 0.0
        for name in dicts:
            _, _, pins = lef[dict_master]
            for pin in pins:
                if pin in ("clk", "ce_in", "we_in") or pin.startswith("addr_in"):
                    reach = max(reach, placed_pin(macros[name], lef, pin)[1] - row_low)
        report.check(reach <= 26.0, "control pin reach", f"{reach:.3f} um above the row's lower edge, at most 26")

    # Neighbours in each row: facing pairs across a channel, backs apart
    problems = []
    narrowest = {"channel": None, "back": None}
    for names in (dicts, stacks):
        rows = {}
        for name in names:
            rows.setdefault(round(boxes[name][1], 1), []).append(name)
        for row in rows.values():
            row.sort(key=lambda name: boxes[name][0])
            for left, right in zip(row, row[1:]):
                gap = boxes[right][0] - boxes[left][2]
                facing = pins_face_east(macros[left], lef) and not pins_face_east(macros[right], lef)
                kind = "channel" if facing else "back"
                least = channel_min if facing else back_gap
                if narrowest[kind] is None or gap < narrowest[kind]:
                    narrowest[kind] = gap
                if gap < least - 1e-6:
                    problems.append(f"{kind} of {gap:.3f} between {left} and {right}")
                if not facing and pins_face_east(macros[left], lef):
                    problems.append(f"pins of {left} face a back")
    def shown(value):
        return "none" if value is None else f"{value:.3f} um"
    report.check(not problems, "macro spacing",
                 f"narrowest channel {shown(narrowest['channel'])}, back gap {shown(narrowest['back'])}"
                 + "".join(f"; {problem}" for problem in problems[:2]))

    # Overlaps of macros with their halos
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                overlaps.append((first, second))
    report.check(not overlaps, "no overlap", f"{len(overlaps)} overlapping pairs")

    no_halo = [name for name, component in macros.items()
               if not component["halo"] or min(component["halo"]) < min(halo_x, halo_y) - 1e-6]
    report.check(not no_halo, "halos", f"{len(no_halo)} macros without a {halo_x} um halo {no_halo[:2]}")

    # Rows: none inside a halo, and none shorter than the tap limit
    inside = 0
    for x0, y, x1 in design["rows"]:
        for box in boxes.values():
            if (x0 < box[2] + halo_x - 1e-3 and box[0] - halo_x + 1e-3 < x1
                    and box[1] - halo_y + 1e-3 < y + 0.27 and y < box[3] + halo_y - 1e-3):
                inside += 1
                break
    report.check(inside == 0, "rows clear of halos", f"{inside} rows inside a macro halo")
    short = [(x0, y, x1) for x0, y, x1 in design["rows"] if x1 - x0 < row_min - 1e-6]
    lengths = sorted(x1 - x0 for x0, _, x1 in design["rows"])
    report.check(not short, "row length",
                 f"{len(short)} rows under {row_min} um, shortest {lengths[0]:.3f} um" if lengths else "no rows")

    # Channels: the dictionary channels are kept for routing and hold
    # buffers, and a channel without rows is closed to cells. Stack channels
    # with rows take the stack control.
    uncovered = []
    for names, always in ((dicts, True), (stacks, False)):
        for left in names:
            for right in names:
                a, b = boxes[left], boxes[right]
                gap = b[0] - a[2]
                if abs(a[1] - b[1]) > 0.1 or not channel_min - 1e-6 <= gap <= channel_wide + 1.0:
                    continue
                low, high = max(a[1], b[1]), min(a[3], b[3])
                has_rows = any(x0 < b[0] and x1 > a[2] and low <= y <= high for x0, y, x1 in design["rows"])
                covered = any(block[0] <= a[2] + 1e-3 and block[2] >= b[0] - 1e-3
                              and block[1] <= low + 1e-3 and block[3] >= high - 1e-3
                              for block in design["blockages"])
                if (always or not has_rows) and not covered:
                    uncovered.append(f"{left} to {right}")
    report.check(not uncovered, "channel keep-outs",
                 f"{len(uncovered)} channels without a placement blockage {uncovered[:1]}")
    return boxes, dicts


def check_stack_plan(report, design, lef, settings, boxes, dicts, streams):
    """Where the stack row stands against the dictionary row and the clock entry."""
    plan = settings.get("STACK_PLAN", "").strip()
    stack_master = settings["STACK_MACRO"]
    stacks = sorted((name for name, component in design["components"].items()
                     if component["master"] == stack_master), key=lambda name: boxes[name][0])
    clock = design["pins"].get("core_clk")
    if plan not in ("east", "split", "west") or not stacks or not dicts or not clock or clock["x"] is None:
        report.check(False, "stack plan", f"plan {plan or 'unset'}, {len(stacks)} stacks, core_clk "
                     f"{'placed' if clock and clock['x'] is not None else 'not placed'}")
        return
    row_ux = max(boxes[name][2] for name in dicts)
    row_ly = min(boxes[name][1] for name in dicts)
    clear = float(settings["STACK_ENTRY_CLEAR"])
    first, last = boxes[stacks[0]], boxes[stacks[-1]]
    below = all(boxes[name][3] <= row_ly for name in stacks)
    faces = [pins_face_east(design["components"][name], lef) for name in stacks]
    gaps = [boxes[right][0] - boxes[left][2] for left, right in zip(stacks, stacks[1:])]
    problems = []
    if not below:
        problems.append("a stack is not below the dictionary row")
    if plan in ("east", "split") and abs(last[2] - row_ux) > 0.1:
        problems.append(f"row ends at {last[2]:.3f}, not under the dictionary row's east end {row_ux:.3f}")
    if plan == "west" and last[2] > clock["x"] - clear + 0.1:
        problems.append(f"row ends at {last[2]:.3f}, not {clear} um west of the clock entry")
    detail = f"plan {plan}, x {first[0]:.3f} to {last[2]:.3f}"
    if plan == "split":
        slot_width = float(settings["STACK_SLOT_CHANNELS"]) * (2 * float(settings["MACRO_ROWS_HALO_X"])
                                                                + float(settings["ROW_MIN_LENGTH"]))
        slots = [index for index, gap in enumerate(gaps)
                 if faces[index] and not faces[index + 1] and gap >= slot_width - 1e-3]
        if len(slots) != 1:
            problems.append(f"{len(slots)} packer slots of {slot_width:.1f} um or more, not one")
        else:
            index = slots[0]
            lx, ux = boxes[stacks[index]][2], boxes[stacks[index + 1]][0]
            low, high = boxes[stacks[index]][1], boxes[stacks[index]][3]
            rows = [row for row in design["rows"] if row[0] < ux and row[2] > lx and low <= row[1] <= high]
            if not rows:
                problems.append("the packer slot has no rows")
            detail += f", packer slot {lx:.3f} to {ux:.3f} with {len(rows)} rows"
        if first[0] < clock["x"] + clear - 0.1:
            problems.append(f"row starts at {first[0]:.3f}, within {clear} um of the clock entry")
    report.check(not problems, "stack plan", detail + "".join(f"; {problem}" for problem in problems[:2]))


def check_pins(report, design, settings, boxes, dicts):
    die = design["die"]
    low = LAYER_ORDER.index(settings["MIN_ROUTING_LAYER"])
    high = LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"])
    wrong_side, wrong_layer, unmatched = [], [], []
    for name, pin in design["pins"].items():
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        side = next((side for side, patterns in PIN_SIDES
                     if any(re.fullmatch(pattern, base) for pattern in patterns)), None)
        if side is None:
            unmatched.append(name)
            continue
        if pin["x"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        at = {"west": abs(pin["x"] - die[0]) < 1.0, "east": abs(pin["x"] - die[2]) < 1.0,
              "south": abs(pin["y"] - die[1]) < 1.0}[side]
        if not at:
            wrong_side.append(f"{name} not on the {side} edge")
        if pin["layer"] not in LAYER_ORDER or not low <= LAYER_ORDER.index(pin["layer"]) <= high:
            wrong_layer.append(f"{name} on {pin['layer']}")
    # A port behind a macro that stands within 10 um of its edge, or on the
    # south edge inside the stack row (in a channel or the packer's slot),
    # reaches the logic only through that gap
    hidden = []
    stack_boxes = [box for name, box in boxes.items() if name not in dicts]
    row_span = (min(box[0] for box in stack_boxes), max(box[2] for box in stack_boxes)) if stack_boxes else None
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        for box in boxes.values():
            if ((abs(pin["x"] - die[2]) < 1.0 and die[2] - box[2] < 10.0 and box[1] <= pin["y"] <= box[3])
                    or (abs(pin["x"] - die[0]) < 1.0 and box[0] - die[0] < 10.0 and box[1] <= pin["y"] <= box[3])
                    or (abs(pin["y"] - die[1]) < 1.0 and box[1] - die[1] < 10.0 and box[0] <= pin["x"] <= box[2])):
                hidden.append(name)
                break
        else:
            if row_span and abs(pin["y"] - die[1]) < 1.0 and row_span[0] <= pin["x"] <= row_span[1]:
                hidden.append(name)
    report.check(not hidden, "ports clear of macros",
                 f"{len(hidden)} ports behind a macro or inside the stack row {hidden[:3]}")
    report.check(not unmatched, "pins by interface", f"{len(unmatched)} ports of no interface {unmatched[:3]}")
    report.check(not wrong_side, "pin sides",
                 f"{len(design['pins'])} ports" + "".join(f"; {problem}" for problem in wrong_side[:3]))
    report.check(not wrong_layer, "pin layers", "; ".join(wrong_layer[:3]) or "all within the routing layers")
    if dicts and "core_clk" in design["pins"] and design["pins"]["core_clk"]["x"] is not None:
        middle = (min(boxes[name][0] for name in dicts) + max(boxes[name][2] for name in dicts)) / 2
        offset = design["pins"]["core_clk"]["x"] - middle
        report.check(abs(offset) <= 10.0, "core clock entry",
                     f"{offset:+.2f} um from the middle of the dictionary row, at most 10")
    else:
        report.check(False, "core clock entry", "no placed core_clk port or no dictionary row")


def check_layers(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check(low == "M2" and high == "M7", "routing layers", f"MIN {low}, MAX {high}, expected M2 and M7")


def check_scan(report, design, settings):
    masters = {}
    for component in design["components"].values():
        masters[component["master"]] = masters.get(component["master"], 0) + 1
    scan = sum(count for master, count in masters.items() if master.startswith("SDFH"))
    plain = sum(count for master, count in masters.items() if master.startswith("DFFHQN"))
    asynchronous = sum(count for master, count in masters.items() if master.startswith("DFFASRHQN"))
    report.check(scan > 0 and plain == 0, "scan flops",
                 f"{scan} SDFH, {plain} DFFHQN left, {asynchronous} asynchronous-reset flops kept")

    scan_pins = {(component, pin) for net in design["nets"].values() for component, pin in net if pin == "SI"}
    stitched = len(scan_pins)
    stitch_hook = settings.get("POST_GLOBAL_PLACE_SKIP_IO_TCL") or settings.get("POST_GLOBAL_PLACE_TCL")
    if stitched == 0 and not stitch_hook:
        report.note("scan chains", f"not checked: no SI pin is connected and the flow has no stitch step yet")
        return
    report.check(stitched == scan, "scan chains", f"{stitched} of {scan} SI pins connected")


def main():
    parser = argparse.ArgumentParser(description="Check the placed block against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--outline", type=Path, required=True)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--streams", type=int, required=True)
    parser.add_argument("--utilization-ceiling", type=float, default=62.0)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = make_settings(arguments.config)
        for key in ("OUTLINE_UTILIZATION", "OUTLINE_ASPECT", "DICT_MACRO", "STACK_MACRO", "MACRO_ROWS_HALO_X",
                    "MACRO_ROWS_HALO_Y", "MACRO_BACK_GAP", "MACRO_CHANNEL", "MACRO_CHANNEL_MIN",
                    "ROW_MIN_LENGTH", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "STACK_PLAN",
                    "STACK_SLOT_CHANNELS", "STACK_ENTRY_CLEAR"):
            if key not in settings:
                raise ValueError(f"{arguments.config} sets no {key}")
        outline = outline_record(arguments.outline)
        lef = lef_macros(arguments.lef_dir)
        design = read_def(arguments.def_path)
        if not design["components"] or not design["pins"]:
            raise ValueError(f"{arguments.def_path} has no components or no pins")
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  inputs                   {error}")
        return 1

    core = check_outline(report, design, outline, settings)
    check_placed_utilization(report, design, lef, core, arguments.utilization_ceiling)
    boxes, dicts = check_macros(report, design, lef, core, settings, arguments.streams)
    check_pins(report, design, settings, boxes, dicts)
    check_stack_plan(report, design, lef, settings, boxes, dicts, arguments.streams)
    check_layers(report, settings)
    check_scan(report, design, settings)

    print(f"{report.failures} check(s) failed" if report.failures else "floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
