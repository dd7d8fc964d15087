#!/usr/bin/env python3
# ============================================================================
# path_classes.py  Stages of each class's worst setup path
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Classes and stage names
# ----------------------------------------------------------------------------

# Known differences from sign-off, printed with the class. The session runs
# in the router's timer. For a port budget with a reference pin, sign-off
# takes the reference register's late clock arrival into an output's setup
# check, and the router's timer takes its early arrival less the clock
# reconvergence credit. On run 09 (u_fab_reset.stage2_n to m_axis_tvalid)
# that read the output class 31.4 ps below sign-off: reference arrival
# 201.9 ps early and 239.9 ps late, less 6.6 ps of credit. The two timers
# also chose different registers at the same mean arrival (220.3 ps) as the
# reference. Inputs take the late arrival in both, and agree within 2.5 ps.
NOTES = {
    "output_stream": "the router's timer takes the output budget's reference register at its early "
                     "clock arrival (less reconvergence credit) where sign-off takes the late one, so this "
                     "class reads below sign-off by about the clock's early-to-late spread at that register",
}

# Class, title, parts in the order that the session writes them
CLASSES = [
    ("dictionary_loop", "dictionary loop", ["access", "select", "address"]),
    ("stack_to_packer", "stack to packer", ["-"]),
    ("input_stream", "input stream", ["-"]),
    ("output_stream", "output stream", ["-"]),
    ("sideband", "sideband", ["from", "to"]),
]

# Each cell of a path is named by the last rule below whose pattern matches
# at least that many registers or ports in its fan-in. Fan-in only grows
# along a path, so the names follow the order of the logic.
ANY = (".", 1)
RULES = {
    "dictionary_loop_access": [("read data", *ANY)],
    "dictionary_loop_select": [
        ("logic", *ANY),
        ("bank select", r"u_engine\.(read_word|data_select)|u_walker\.entry_", 1),
        # At seven streams one bit of the word comes from 14 banks, and the
        # root test takes four bits
        ("root test", r"u_engine\.read_word", 15),
        ("bank clash test", r"u_engine\.data_stream", 1),
        ("scheduler", r"u_engine\.data_valid|u_walker\.(?!entry_|pending_address|previous_code)|u_stack\.", 1),
        ("next-address select", r"u_walker\.(pending_address|previous_code)", 1),
    ],
    "dictionary_loop_address": [
        ("logic", *ANY),
        ("address drive", r"u_engine\.address_", 1),
        ("write address select", r"u_walker\.(entry_address|write_pending)", 1),
    ],
    "stack_to_packer": [
        ("logic", *ANY),
        ("stack read control", r"u_stack\.", 1),
        ("stack word select", r"u_stack\.(u_ram|fill_word|full_word)", 1),
        ("packer fetch select", r"u_packer\.", 1),
    ],
    "input_stream": [
        ("logic", *ANY),
        ("port buffers", r"^s_axis_", 1),
        ("input slice select", r"^u_input_slice\.", 1),
        ("unpacker", r"^u_unpacker\.", 1),
        ("stream buffer", r"^g_stream\[\*\]\.u_buffer\.", 1),
    ],
    "output_stream": [
        ("logic", *ANY),
        ("reset drive", r"^u_(core|fab)_reset\.", 1),
        ("output fifo", r"^u_output_fifo\.", 1),
        ("output slice logic", r"^u_output_slice\.", 1),
    ],
    "sideband": [
        ("logic", *ANY),
        ("port buffers", r"^sb_", 1),
        ("sideband logic", r"^u_sideband\.", 1),
    ],
}

# Cells that the layout flow inserts are named by their instance prefix
INSERTED = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^input\d+$"), "port buffers"),
    (re.compile(r"^output\d+$"), "port buffers"),
]


def rules_of(name):
    if name in RULES:
        return RULES[name]
    return RULES[name.rsplit("_", 1)[0]]


def stage_name(rules, instance, groups):
    for pattern, label in INSERTED:
        if pattern.match(instance):
            return label
    chosen = None
    for label, pattern, least in rules:
        count = sum(number for group, number in groups.items() if re.search(pattern, group))
        if count >= least:
            chosen = label
    if chosen is None:
        raise Unparsed(f"no stage rule matches {instance}")
    return chosen


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------

def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["class", "part", "defined_by", "endpoints", "slack_ps",
                                             "startpoint", "endpoint"]:
        raise Unparsed(f"{path}: no header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unparsed(f"{path}:{number}: {line}")
        name = fields[0] if fields[1] == "-" else f"{fields[0]}_{fields[1]}"
        rows[name] = {"class": fields[0], "part": fields[1], "defined": fields[2],
                      "endpoints": int(fields[3]), "slack": float(fields[4]),
                      "start": fields[5], "end": fields[6]}
    return rows


def read_points(path):
    points = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            raise Unparsed(f"{path}:{number}: {line}")
        groups = {}
        if fields[4] != "-":
            for item in fields[4].split(" "):
                group, _, count = item.rpartition("=")
                groups[group] = int(count)
        points.append({"pin": fields[0], "direction": fields[1], "cell": fields[2],
                       "arrival": float(fields[3]), "groups": groups})
    if len(points) < 2:
        raise Unparsed(f"{path}: fewer than two points")
    return points


NUMBER = r"-?\d+\.\d+"
LINE = re.compile(rf"^\s*({NUMBER})?\s+({NUMBER})\s+(.*)$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
ITEMS = {
    "clock network delay (propagated)": "latency",
    "clock network delay (ideal)": "latency",
    "input external delay": "input_delay",
    "output external delay": "output_delay",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "setup",
    "clock gating setup time": "setup",
    "max_delay": "max_delay",
    "clock source latency": "source",
}


def read_report(path):
    """Clock and budget items of a one-path report, launch side and capture side."""
    text = path.read_text()
    if text.count("Startpoint: ") != 1:
        raise Unparsed(f"{path}: {text.count('Startpoint: ')} paths, not one")
    sides = {"launch": {}, "capture": {}}
    side = "launch"
    slack = None
    seen_header = False
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if re.match(r"^Delay\s+Time\s+Description$", stripped):
            seen_header = True
            continue
        if not seen_header or stripped == "" or re.match(r"^-+$", stripped):
            continue
        total = TOTAL.match(line)
        if total:
            if total.group(2) == "data arrival time":
                side = "capture"
            elif total.group(2).startswith("slack"):
                slack = float(total.group(1))
            continue
        point = LINE.match(line)
        if not point:
            raise Unparsed(f"{path}:{number}: {line}")
        delay, _, text = point.groups()
        text = re.sub(r"^[\^v] ", "", text)
        if text.startswith("clock ") and text.endswith("edge)"):
            sides[side]["edge"] = float(point.group(2))
            continue
        if text in ITEMS and delay is not None:
            sides[side][ITEMS[text]] = float(delay)
            continue
        if re.match(r"^\S+ \(\S+\)$", text):
            continue
        raise Unparsed(f"{path}:{number}: {line}")
    if slack is None:
        raise Unparsed(f"{path}: no slack")
    return sides, slack


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

def stages(name, points, sides):
    """Launch item, stage groups, capture items and the slack they add up to, in ps."""
    rules = rules_of(name)
    launch = sides["launch"]
    capture = sides["capture"]
    launch_latency = launch.get("latency", 0.0) + launch.get("source", 0.0)
    first = points[0]
    items = []
    if "input_delay" in launch:
        items.append(("input budget", None, launch["input_delay"]))
        start_time = launch_latency + launch["input_delay"] + launch.get("edge", 0.0)
    else:
        label = "macro access" if "_macro/" in first["pin"] else "clock to Q"
        start_time = launch_latency + launch.get("edge", 0.0)
        items.append((label, None, first["arrival"] - start_time))
        start_time = first["arrival"]

    # Each cell takes the wire into it, and the last group takes the endpoint's
    groups = []
    wire = 0.0
    previous = first["arrival"]
    for point in points[1:]:
        delay = point["arrival"] - previous
        previous = point["arrival"]
        if point["direction"] == "input" or point["cell"] == "-":
            wire += delay
            if point is points[-1]:
                if groups:
                    last[2] += delay
                else:
                    groups.append(["wire", None, delay])
            continue
        instance = point["pin"].rsplit("/", 1)[0]
        label = stage_name(rules, instance, point["groups"])
        if groups and groups[-1][0] == label:
            groups[-1][1] += 1
            groups[-1][2] += delay
        else:
            groups.append([label, 1, delay])
        last = groups[-1]

    # A port start has a point of its own, whose delay is the port's wire
    if "input_delay" in launch:
        first_wire = first["arrival"] - start_time
        wire += first_wire
        if groups:
            groups[0][2] += first_wire

    # Hold buffers and port buffers fall apart along a path, so every group
    # of a name is given once, where it first appears
    merged = {}
    for label, count, delay in groups:
        if label in merged and count is not None:
            merged[label][0] += count
            merged[label][1] += delay
        else:
            merged[label] = [count, delay]
    items += [(label, count, delay) for label, (count, delay) in merged.items()]

    arrival = points[-1]["arrival"]
    capture_latency = capture.get("latency", 0.0) + capture.get("source", 0.0)
    required = capture.get("edge", 0.0) + capture.get("max_delay", 0.0) + capture_latency \
        + capture.get("uncertainty", 0.0) + capture.get("crpr", 0.0) \
        + capture.get("setup", 0.0) + capture.get("output_delay", 0.0)
    ends = []
    if "setup" in capture:
        ends.append(("setup", None, -capture["setup"]))
    if "output_delay" in capture:
        ends.append(("output budget", None, -capture["output_delay"]))
    return items, ends, {"wire": wire, "skew": capture_latency + capture.get("crpr", 0.0) - launch_latency,
                         "uncertainty": -capture.get("uncertainty", 0.0),
                         "slack": required - arrival, "arrival": arrival}


def stage_text(items, ends, clocks):
    parts = []
    for label, count, delay in items + ends:
        if count is None:
            parts.append(f"{label} {delay:.0f} ps")
        else:
            plural = "stage" if count == 1 else "stages"
            parts.append(f"{label} {count} {plural} {delay:.0f} ps")
    parts.append(f"clock skew {clocks['skew']:+.0f} ps")
    parts.append(f"uncertainty {clocks['uncertainty']:.0f} ps")
    return ", ".join(parts)


# ----------------------------------------------------------------------------
# Sign-off slack tables
# ----------------------------------------------------------------------------

def read_signoff(path):
    """Worst setup slack by endpoint and startpoint, in ps."""
    slacks = {}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\tmax\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unparsed(f"{path}:{number}: {line}")
        key = (fields[5], fields[6])
        value = float(fields[4]) * 1000.0
        slacks[key] = min(value, slacks.get(key, value))
        rows += 1
    if rows == 0:
        raise Unparsed(f"{path}: no setup slack rows")
    return slacks


def read_ends(path):
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unparsed(f"{path}:{number}: {line}")
        ends.append((fields[0], fields[1], float(fields[2])))
    if not ends:
        raise Unparsed(f"{path}: no endpoints")
    return ends


def compare(ends, signoff):
    """Slack differences where sign-off's worst path to an endpoint starts where ours does."""
    by_endpoint = {}
    for (endpoint, startpoint), value in signoff.items():
        by_endpoint.setdefault(endpoint, []).append((value, startpoint))
    matched = []
    for endpoint, startpoint, slack in ends:
        if (endpoint, startpoint) in signoff:
            matched.append((endpoint, startpoint, slack, signoff[(endpoint, startpoint)]))
    return matched, by_endpoint


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stages of each class's worst setup path")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--signoff", type=Path, help="sign-off's sta.tsv of the same corner and mode; "
                        "left out for a stage that sign-off did not time")
    parser.add_argument("--label", required=True, help="run and commit of the layout")
    options = parser.parse_args()

    try:
        table = read_table(options.folder / "classes.tsv")
        inputs = (options.folder / "inputs.txt").read_text()
        signoff = read_signoff(options.signoff) if options.signoff else None
        summary = []
        lines = []
        for key, title, parts in CLASSES:
            names = [key if part == "-" else f"{key}_{part}" for part in parts]
            missing = [name for name in names if name not in table]
            if missing:
                raise Unparsed(f"classes.tsv has no row for {', '.join(missing)}")
            details = []
            for name in names:
                row = table[name]
                points = read_points(options.folder / f"{name}.points")
                sides, reported = read_report(options.folder / f"{name}.rpt")
                items, closing, clocks = stages(name, points, sides)
                if abs(reported - row["slack"]) > 0.1 or abs(clocks["slack"] - row["slack"]) > 0.1:
                    raise Unparsed(f"{name}: stages give {clocks['slack']:.1f} ps and the report "
                                   f"{reported:.1f} ps, not the {row['slack']:.1f} ps found")
                ends = read_ends(options.folder / f"{name}.ends")
                matched, by_endpoint = compare(ends, signoff) if signoff is not None else ([], {})
                details.append((name, row, items, closing, clocks, matched, by_endpoint))
            worst = min(details, key=lambda detail: detail[1]["slack"])
            name, row, items, closing, clocks, matched, by_endpoint = worst

            same = [entry for entry in matched if entry[0] == row["end"] and entry[1] == row["start"]]
            if signoff is None:
                signoff_text = "-"
                signoff_note = "not compared: sign-off did not time this database"
            elif same:
                signoff_text = f"{same[0][3]:+.1f}"
                signoff_note = f"sign-off {same[0][3]:+.1f} ps for the same start and end, " \
                               f"this session {row['slack'] - same[0][3]:+.1f} ps from it"
            else:
                at_end = sorted(by_endpoint.get(row["end"], []))
                signoff_text = "-"
                if at_end:
                    signoff_note = f"sign-off's worst path to this endpoint starts at {at_end[0][1]} " \
                                   f"({at_end[0][0]:+.1f} ps), so its table has no figure for this path"
                else:
                    signoff_note = "sign-off's tables have no row for this endpoint"
            summary.append((title, row, signoff_text))

            lines.append(f"{title}")
            cycle = f", {row['part']} cycle" if key == "dictionary_loop" else ""
            defined = " or ".join(dict.fromkeys(detail[1]["defined"] for detail in details))
            lines.append(f"  defined by   {defined} points")
            lines.append(f"  slack        {row['slack']:+.1f} ps{cycle}")
            lines.append(f"  start        {row['start']}")
            lines.append(f"  end          {row['end']}")
            lines.append(f"  stages       {stage_text(items, closing, clocks)}")
            lines.append(f"  wire         {clocks['wire']:.0f} ps of the path is wire")
            for other in details:
                if other is worst:
                    continue
                other_row = other[1]
                lines.append(f"  {other_row['part']:<12} {other_row['slack']:+.1f} ps, "
                             f"{other_row['start']} to {other_row['end']}")
                lines.append(f"  {'':<12} {stage_text(other[2], other[3], other[4])}")
            lines.append(f"  sign-off     {signoff_note}")
            if key in NOTES:
                lines.append(f"  note         {NOTES[key]}")
            all_matched = {}
            for detail in details:
                for entry in detail[5]:
                    all_matched[entry[0]] = min(entry, all_matched.get(entry[0], entry), key=lambda item: item[2])
            all_ends = set()
            for detail in details:
                all_ends |= {end for end, _, _ in read_ends(options.folder / f"{detail[0]}.ends")}
            if signoff is None:
                pass
            elif all_matched:
                differences = [entry[2] - entry[3] for entry in all_matched.values()]
                worst_signoff = min(all_matched.values(), key=lambda entry: entry[3])
                lines.append(f"  correlation  {len(all_matched)} of {len(all_ends)} endpoints start where sign-off's "
                             f"worst does, this session minus sign-off {min(differences):+.1f} to "
                             f"{max(differences):+.1f} ps, mean {sum(differences) / len(differences):+.1f} ps")
                lines.append(f"  {'':<12} sign-off's worst of those {worst_signoff[3]:+.1f} ps, "
                             f"{worst_signoff[1]} to {worst_signoff[0]}")
            else:
                lines.append(f"  correlation  none of {len(all_ends)} endpoints start where sign-off's worst does")
            lines.append("")
    except (OSError, ValueError, Unparsed) as error:
        print(f"path classes FAIL: {error}", file=sys.stderr)
        return 1

    print(f"Worst setup path of each functional class, SS corner, func mode ({options.label})")
    print()
    print(inputs.rstrip())
    print(f"sign-off     {options.signoff or 'none (a stage that sign-off did not time)'}")
    print()
    print(f"{'class':<17} {'slack_ps':>8} {'signoff_ps':>10}  start -> end")
    for title, row, signoff_text in summary:
        print(f"{title:<17} {row['slack']:>+8.1f} {signoff_text:>10}  {row['start']} -> {row['end']}")
    print()
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
