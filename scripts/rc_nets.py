#!/usr/bin/env python3
# ============================================================================
# rc_nets.py  Routes and coupling of nets on missed RC paths
# ============================================================================

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_correlation  # noqa: E402


class Unparsed(Exception):
    pass


SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Same-layer wires are searched this many pitches to each side
WINDOW_PITCHES = 3


# ----------------------------------------------------------------------------
# Nets of the paths outside the limit
# ----------------------------------------------------------------------------

def outside_paths(directory, count, limit):
    """[(error %, estimate ps, extracted ps, start, end, index)] of one check-rc folder."""
    estimate = rc_correlation.parse_paths(directory / "paths_estimate.rpt")
    extracted = rc_correlation.parse_paths(directory / "paths_extracted.rpt")
    if len(estimate) != len(extracted):
        raise Unparsed(f"{directory}: {len(estimate)} estimated paths against {len(extracted)} extracted")
    pairs = []
    for index, (before, after) in enumerate(zip(estimate, extracted)):
        if before is None or before["group"] in rc_correlation.SKIPPED_GROUPS:
            continue
        if after is None:
            raise Unparsed(f"{directory}: path {index + 1} not found after extraction")
        pairs.append((before, after, index))
    pairs.sort(key=lambda pair: pair[0]["slack"])
    if len(pairs) < count:
        raise Unparsed(f"{directory}: only {len(pairs)} setup paths, {count} wanted")
    chosen = []
    for before, after, index in pairs[:count]:
        estimated = rc_correlation.path_delay(before)
        actual = rc_correlation.path_delay(after)
        error = 100.0 * (estimated - actual) / actual
        if abs(error) > limit:
            chosen.append((error, estimated, actual, before["start"], before["end"], index))
    return chosen


def command_nets(arguments):
    directory = arguments.rc_dir
    loads_estimate = rc_correlation.read_loads(directory / "nets_estimate.txt")
    loads_extracted = rc_correlation.read_loads(directory / "nets_extracted.txt")
    selection = rc_correlation.read_selection_nets(directory / "selection_nets.txt")
    nets = {}
    paths = outside_paths(directory, arguments.paths, arguments.limit)
    for number, (error, estimated, actual, start, end, index) in enumerate(paths, 1):
        for name in selection[index][1]:
            if loads_extracted.get(name, 0.0) >= arguments.floor:
                nets.setdefault(name, []).append(number)
    for name in arguments.net or []:
        if name not in loads_estimate:
            raise Unparsed(f"net {name} is not in {directory}")
        nets.setdefault(name, [])
    with open(arguments.out, "w") as stream:
        for number, (error, estimated, actual, start, end, index) in enumerate(paths, 1):
            stream.write(f"# path {number} {error:+.2f}% {estimated:.1f} {actual:.1f} {start} -> {end}\n")
        for name, numbers in nets.items():
            stream.write(f"{name} {loads_estimate[name]:.4f} {loads_extracted[name]:.4f} "
                         f"{','.join(str(number) for number in numbers) or '-'}\n")
    print(f"rc_nets.py: {len(paths)} paths outside {arguments.limit}%, {len(nets)} nets in {arguments.out}")


def read_net_list(path):
    paths, nets = [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# path "):
            paths.append(line[len("# path "):])
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
        nets[fields[0]] = {"estimate": float(fields[1]), "extracted": float(fields[2]), "paths": fields[3]}
    return paths, nets


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_lef_layers(path):
    """{layer: {direction, width, spacing, pitch}} in microns, routing layers only."""
    layers = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            current = {"name": fields[1]}
            continue
        if current is None:
            continue
        if fields[0] == "END" and len(fields) == 2 and fields[1] == current["name"]:
            if current.get("type") == "ROUTING":
                layers[current["name"]] = current
            current = None
        elif fields[0] == "TYPE":
            current["type"] = fields[1]
        elif fields[0] == "DIRECTION":
            current["direction"] = fields[1]
        elif fields[0] in ("WIDTH", "SPACING", "PITCH") and fields[0].lower() not in current:
            try:
                current[fields[0].lower()] = float(fields[1])
            except ValueError:
                pass
    for name in SIGNAL_LAYERS:
        if name not in layers or not {"direction", "width", "spacing", "pitch"} <= set(layers[name]):
            raise Unparsed(f"{path}: no direction, width, spacing and pitch for {name}")
    return layers


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def route_statements(text):
    """Split the text of one net's routing into (layer, words) statements."""
    for part in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", text)[1:]:
        part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY|ORIGINAL|PATTERN)\b", part)[0]
        words = part.split()
        if words:
            yield words[0], part


def parse_statement(layer, text, special):
    """Wire segments (x1, y1, x2, y2, width or None) and via names of one statement."""
    body = text.split(None, 1)[1] if len(text.split(None, 1)) > 1 else ""
    width = None
    if special:
        match = re.match(r"\s*(\d+)", body)
        if not match:
            raise Unparsed(f"special wire without a width: {text.strip()[:80]}")
        width = int(match.group(1))
    body = re.sub(r"\bRECT\s*\([^)]*\)", " ", body)
    body = re.sub(r"\bVIRTUAL\s*\([^)]*\)", " ", body)
    taper = bool(re.search(r"\bTAPER\b", body))
    body = re.sub(r"\bTAPERRULE\s+\S+|\bTAPER\b|\bSTYLE\s+\d+|\+\s*SHAPE\s+\S+|\+\s*MASK\s+\d+", " ", body)
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", body)
    segments, vias = [], []
    previous = None
    for token in tokens:
        if token.startswith("("):
            match = POINT.match(token)
            if not match:
                raise Unparsed(f"unparsed point {token}")
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None and (x, y) != previous:
                segments.append((previous[0], previous[1], x, y, width))
            previous = (x, y)
        elif special and re.fullmatch(r"\d+", token) and previous is None:
            continue
        elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            continue
        else:
            vias.append(token)
    return segments, vias, taper


def read_def(path, wanted):
    """Wires of every net by layer, and the routes, vias and rule of the wanted nets."""
    units = None
    rules = {}
    wires = defaultdict(list)
    detail = {}
    section = None
    buffer = []

    def finish(statement):
        header = statement.split(None, 2)
        if len(header) < 2:
            return
        name = header[1].replace("\\", "")
        special = section == "SPECIALNETS"
        rule_match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        rule = rule_match.group(1) if rule_match else None
        keep = name in wanted
        if keep:
            detail[name] = {"rule": rule, "length": defaultdict(float), "vias": defaultdict(int),
                            "taper": 0.0, "segments": []}
        for layer, text in route_statements(statement):
            segments, vias, taper = parse_statement(layer, text, special)
            for x1, y1, x2, y2, width in segments:
                wires[layer].append((x1, y1, x2, y2, width, name, rule if not taper else None))
                if keep:
                    length = (abs(x2 - x1) + abs(y2 - y1)) / units
                    detail[name]["length"][layer] += length
                    if taper:
                        detail[name]["taper"] += length
                    detail[name]["segments"].append((layer, x1, y1, x2, y2, rule if not taper else None))
            if keep:
                for via in vias:
                    detail[name]["vias"][via] += 1

    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NONDEFAULTRULES"):
                section = "NONDEFAULTRULES"
                continue
            if stripped.startswith("SPECIALNETS"):
                section = "SPECIALNETS"
                continue
            if stripped.startswith("NETS"):
                section = "NETS"
                continue
            if stripped.startswith("END "):
                if buffer:
                    if section in ("NETS", "SPECIALNETS"):
                        finish(" ".join(buffer))
                    buffer = []
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if stripped.startswith("- "):
                    current_rule = stripped.split()[1]
                    rules[current_rule] = {}
                match = re.match(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)\s+SPACING\s+(\d+)", stripped)
                if match:
                    rules[current_rule][match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    if buffer:
                        finish(" ".join(buffer))
                    buffer = [stripped]
                elif buffer:
                    buffer.append(stripped)
    if units is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    missing = sorted(set(wanted) - set(detail))
    if missing:
        raise Unparsed(f"{path}: no net {missing[0]}")
    return units, rules, wires, detail


# ----------------------------------------------------------------------------
# Same-layer neighbours
# ----------------------------------------------------------------------------

def overlap(low_a, high_a, low_b, high_b):
    return max(0, min(high_a, high_b) - max(low_a, low_b))


def track_index(wires, lef):
    """{layer: {kind: (sorted track coordinates, {track: (lows, spans, longest)})}}"""
    index = {}
    for layer, items in wires.items():
        if layer not in SIGNAL_LAYERS:
            continue
        by_track = {"H": defaultdict(list), "V": defaultdict(list)}
        for x1, y1, x2, y2, width, net, rule in items:
            if y1 == y2:
                by_track["H"][y1].append((min(x1, x2), max(x1, x2), width, net))
            elif x1 == x2:
                by_track["V"][x1].append((min(y1, y2), max(y1, y2), width, net))
        index[layer] = {}
        for kind, tracks in by_track.items():
            table = {}
            for track, spans in tracks.items():
                spans.sort()
                table[track] = ([span[0] for span in spans], spans, max(span[1] - span[0] for span in spans))
            index[layer][kind] = (sorted(table), table)
    return index


def neighbours(detail, index, lef, units, rules):
    """Parallel run on the same layer by neighbour and by edge spacing, for each wanted net."""
    results = {}
    for name, entry in detail.items():
        per_neighbour = defaultdict(lambda: {"run": 0.0, "closest": None})
        run_at_min = 0.0
        run_within_rule = 0.0
        own_length = 0.0
        for layer, x1, y1, x2, y2, rule in entry["segments"]:
            if layer not in index:
                continue
            info = lef[layer]
            default_width = round(info["width"] * units)
            default_spacing = round(info["spacing"] * units)
            pitch = round(info["pitch"] * units)
            width = rules.get(rule, {}).get(layer, (default_width, default_spacing))[0] if rule else default_width
            wanted_spacing = rules.get(entry["rule"], {}).get(layer, (default_width, default_spacing))[1] \
                if entry["rule"] else default_spacing
            if y1 == y2:
                kind, track, low, high = "H", y1, min(x1, x2), max(x1, x2)
            elif x1 == x2:
                kind, track, low, high = "V", x1, min(y1, y2), max(y1, y2)
            else:
                continue
            own_length += (high - low) / units
            coordinates, table = index[layer][kind]
            near_min = []
            near_rule = []
            first = bisect.bisect_left(coordinates, track - WINDOW_PITCHES * pitch)
            last = bisect.bisect_right(coordinates, track + WINDOW_PITCHES * pitch)
            for other_track in coordinates[first:last]:
                if other_track == track:
                    continue
                lows, spans, longest = table[other_track]
                start = bisect.bisect_left(lows, low - longest)
                stop = bisect.bisect_right(lows, high)
                for other_low, other_high, other_width, other in spans[start:stop]:
                    if other == name:
                        continue
                    run = overlap(low, high, other_low, other_high)
                    if run <= 0:
                        continue
                    other_width = other_width if other_width is not None else default_width
                    spacing = abs(other_track - track) - (width + other_width) / 2.0
                    record = per_neighbour[other]
                    record["run"] += run / units
                    if record["closest"] is None or spacing < record["closest"]:
                        record["closest"] = spacing
                    if spacing < 2 * default_spacing:
                        near_min.append((other_low, other_high))
                    if spacing < wanted_spacing:
                        near_rule.append((other_low, other_high))
            run_at_min += covered(low, high, near_min) / units
            run_within_rule += covered(low, high, near_rule) / units
        results[name] = {
            "routed_um": own_length,
            "run_beside_um": run_at_min,
            "run_inside_rule_um": run_within_rule,
            "neighbours": sorted(((other, values["run"], values["closest"] / units)
                                  for other, values in per_neighbour.items()), key=lambda item: -item[1]),
        }
    return results


def covered(low, high, spans):
    """Length of [low, high] under the union of spans."""
    total = 0
    cursor = low
    for span_low, span_high in sorted(spans):
        span_low = max(span_low, cursor)
        span_high = min(span_high, high)
        if span_high > span_low:
            total += span_high - span_low
            cursor = span_high
    return total


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path, wanted):
    """Total, ground and coupling capacitance (fF) of the wanted nets, coupling by neighbour."""
    names = {}
    scale = None
    result = {}
    current = None
    own_key = None
    in_caps = False
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = None
                in_caps = False
                if name in wanted:
                    own_key = fields[1]
                    current = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": defaultdict(float)}
                    result[name] = current
            elif in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
            elif current is None:
                continue
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*CONN"):
                in_caps = False
            elif line.startswith("*END"):
                current = None
                in_caps = False
            elif in_caps:
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    first, second = (node.rsplit(":", 1)[0] for node in fields[1:3])
                    partner = second if first == own_key else first
                    partner_name = names.get(partner, partner).replace("\\", "")
                    current["coupling"][partner_name] += float(fields[3]) * scale
                elif fields:
                    raise Unparsed(f"{path}: unparsed capacitance line: {line.strip()}")
    if scale is None:
        raise Unparsed(f"{path}: no *C_UNIT")
    missing = sorted(set(wanted) - set(result))
    if missing:
        raise Unparsed(f"{path}: no net {missing[0]}")
    return result


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_table_rc(path):
    """Capacitance per micron of each signal layer in the layer RC table."""
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(SIGNAL_LAYERS) - set(values):
        raise Unparsed(f"{path}: no capacitance for {sorted(set(SIGNAL_LAYERS) - set(values))[0]}")
    return values


def read_pairs(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
        values[fields[0]] = fields[1]
    return values


def read_wire_length(path):
    """{net: {grt|drt: (vias, {layer: um})}} of report_wire_length -file."""
    result = defaultdict(dict)
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl"):
        raise Unparsed(f"{path}: no header")
    header = lines[0].split()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header):
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
        kind = fields[0].rstrip(":")
        layers = {column[:-3]: float(value) for column, value in zip(header, fields)
                  if column.endswith("_wl") and column != "total_wl"}
        result[fields[1]][kind] = (int(fields[4]), layers)
    return result


def read_late_nets(path):
    late = {}
    if path is None:
        return late
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        late[fields[0]] = f"{fields[2]} {fields[1]}"
    return late


def layer_text(lengths, floor=0.5):
    return " ".join(f"{layer} {value:.1f}" for layer, value in lengths.items() if value >= floor) or "-"


def command_table(arguments):
    paths, nets = read_net_list(arguments.nets)
    estimates = arguments.estimates
    table = read_table_rc(arguments.table)
    lef = read_lef_layers(arguments.lef)
    late = read_late_nets(arguments.late_nets)
    rules = read_pairs(estimates / "rules.txt")
    lengths = read_wire_length(estimates / "wire_length.txt")
    loads = {tag: {name: float(value) for name, value in read_pairs(estimates / f"estimate_{tag}.txt").items()}
             for tag in ["table", "plain_rule"] + [f"probe_{layer}" for layer in SIGNAL_LAYERS]}
    for name in nets:
        if name not in lengths or set(lengths[name]) != {"grt", "drt"}:
            raise Unparsed(f"{estimates / 'wire_length.txt'}: no global and detailed route of {name}")
        if abs(loads["table"][name] - nets[name]["estimate"]) > 0.01:
            raise Unparsed(f"{name}: estimate {loads['table'][name]:.3f} fF here, "
                           f"{nets[name]['estimate']:.3f} fF in the check")

    print(f"read {arguments.def_file}")
    units, def_rules, wires, detail = read_def(arguments.def_file, set(nets))
    beside = neighbours(detail, track_index(wires, lef), lef, units, def_rules)
    print(f"read {arguments.spef}")
    spef = read_spef(arguments.spef, set(nets))

    records = []
    for name, entry in nets.items():
        route = detail[name]
        estimate_um = {layer: loads[f"probe_{layer}"][name] for layer in SIGNAL_LAYERS}
        route_um = {layer: route["length"].get(layer, 0.0) for layer in SIGNAL_LAYERS}
        guide_vias, guide_um = lengths[name]["grt"]
        route_vias = sum(route["vias"].values())
        coupling = spef[name]["coupling"]
        coupled = sorted(coupling.items(), key=lambda item: -item[1])
        records.append({
            "net": name,
            "paths": entry["paths"],
            "late": late.get(name, "-"),
            "rule": rules[name],
            "guide_um": {layer: guide_um.get(layer, 0.0) for layer in SIGNAL_LAYERS},
            "guide_vias": guide_vias,
            "estimate_um": estimate_um,
            "route_um": route_um,
            "route_vias": route_vias,
            "route_vias_by_name": dict(route["vias"]),
            "taper_um": route["taper"],
            "run_beside_um": beside[name]["run_beside_um"],
            "run_inside_rule_um": beside[name]["run_inside_rule_um"],
            "estimate_ff": loads["table"][name],
            "estimate_plain_ff": loads["plain_rule"][name],
            "route_table_ff": sum(route_um[layer] * table[layer] for layer in SIGNAL_LAYERS),
            "extracted_ff": entry["extracted"],
            "spef_total_ff": spef[name]["total"],
            "ground_ff": spef[name]["ground"],
            "coupling_ff": sum(coupling.values()),
            "coupled": coupled[:arguments.neighbours],
            "same_layer": beside[name]["neighbours"][:arguments.neighbours],
        })

    print()
    print(f"Paths outside the limit in {arguments.nets}")
    print()
    for number, line in enumerate(paths, 1):
        print(f"  {line}")
    print()
    print("Nets of those paths, in fF and um (estimate: the global-route estimate of the check; "
          "at table: the detailed route's length by layer times the table)")
    print()
    print(f"{'net':<12} {'paths':<9} {'rule':<13} {'guide um':>8} {'est um':>7} {'route um':>8} "
          f"{'vias g/r':>8} {'estimate':>8} {'no rule':>7} {'at table':>8} {'extracted':>9} "
          f"{'error %':>7} {'ground':>6} {'couple':>6}")
    for record in records:
        error = 100.0 * (record["extracted_ff"] - record["estimate_ff"]) / record["estimate_ff"] \
            if record["estimate_ff"] > 0 else 0.0
        print(f"{record['net']:<12} {record['paths']:<9} {record['rule']:<13} "
              f"{sum(record['guide_um'].values()):>8.1f} {sum(record['estimate_um'].values()):>7.1f} "
              f"{sum(record['route_um'].values()):>8.1f} {record['guide_vias']:>3d}/{record['route_vias']:<4d} "
              f"{record['estimate_ff']:>8.2f} {record['estimate_plain_ff']:>7.2f} {record['route_table_ff']:>8.2f} "
              f"{record['extracted_ff']:>9.2f} {error:>+7.1f} {record['ground_ff']:>6.2f} {record['coupling_ff']:>6.2f}")
    print()
    print("Layers, rule and main neighbours of each net")
    for record in records:
        print()
        print(f"{record['net']}  late net: {record['late']}, rule: {record['rule']}")
        print(f"  guide     {layer_text(record['guide_um'])}  ({record['guide_vias']} vias)")
        print(f"  estimate  {layer_text(record['estimate_um'])}")
        print(f"  route     {layer_text(record['route_um'])}  ({record['route_vias']} vias, "
              f"{record['taper_um']:.1f} um taper)")
        print(f"  same-layer run under twice the least spacing {record['run_beside_um']:.1f} um, "
              f"under the rule's spacing {record['run_inside_rule_um']:.1f} um")
        print(f"  coupling  " + ", ".join(f"{other} {value:.2f}" for other, value in record["coupled"]))
        print(f"  beside    " + ", ".join(f"{other} {run:.1f} um at {spacing * 1000:.0f} nm"
                                          for other, run, spacing in record["same_layer"]))
    with open(arguments.json, "w") as stream:
        json.dump(records, stream, indent=1)
    print()
    print(f"wrote {arguments.json}")


# ----------------------------------------------------------------------------
# Population
# ----------------------------------------------------------------------------

def quantiles(values):
    ordered = sorted(values)
    if not ordered:
        return (0.0, 0.0, 0.0)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return (pick(0.1), pick(0.5), pick(0.9))


def command_scatter(arguments):
    estimates = arguments.estimates
    table = read_table_rc(arguments.table)
    lef = read_lef_layers(arguments.lef)
    late = read_late_nets(arguments.late_nets)
    loads = {tag: {name: float(value) for name, value in read_pairs(estimates / f"estimate_{tag}.txt").items()}
             for tag in ["table", "plain_rule"] + [f"probe_{layer}" for layer in SIGNAL_LAYERS]}
    extracted = rc_correlation.read_loads(arguments.rc_dir / "nets_extracted.txt")
    check_estimate = rc_correlation.read_loads(arguments.rc_dir / "nets_estimate.txt")
    differ = [name for name in loads["table"] if abs(loads["table"][name] - check_estimate.get(name, -1.0)) > 0.01]
    if differ:
        raise Unparsed(f"{len(differ)} estimates differ from the check's, first {differ[0]}")

    print(f"read {arguments.def_file}")
    wanted = set(loads["table"])
    units, def_rules, wires, detail = read_def(arguments.def_file, wanted)
    long_nets = {name for name in wanted
                 if sum(detail[name]["length"].get(layer, 0.0) for layer in SIGNAL_LAYERS) >= arguments.crowd_length}
    beside = neighbours({name: detail[name] for name in long_nets}, track_index(wires, lef), lef, units, def_rules)

    records = []
    for name in wanted:
        route_um = sum(detail[name]["length"].get(layer, 0.0) for layer in SIGNAL_LAYERS)
        estimate_um = sum(loads[f"probe_{layer}"][name] for layer in SIGNAL_LAYERS)
        if route_um < arguments.least_length or estimate_um <= 0 or extracted.get(name, 0.0) <= 0:
            continue
        at_table = sum(detail[name]["length"].get(layer, 0.0) * table[layer] for layer in SIGNAL_LAYERS)
        kind = late.get(name, "")
        if detail[name]["rule"]:
            group = "late, long, spaced" if kind.startswith("long") else "ruled, not late"
        elif kind.startswith("long"):
            group = "late, long"
        elif kind.startswith("medium"):
            group = "late, medium"
        else:
            group = "other"
        records.append({
            "net": name, "group": group, "route_um": route_um, "estimate_um": estimate_um,
            "estimate": loads["table"][name], "plain": loads["plain_rule"][name], "extracted": extracted[name],
            "length_ratio": route_um / estimate_um, "per_um_ratio": extracted[name] / at_table,
            "rule_credit": loads["table"][name] / loads["plain_rule"][name],
            "beside": beside[name]["run_beside_um"] / route_um if name in beside else None,
        })

    print()
    print(f"Nets of {arguments.least_length:.0f} um and more of detailed route: extracted against estimated "
          "capacitance, split into the route's length against the estimate's and the extracted capacitance per "
          "routed micron against the table (10th, 50th and 90th percentile)")
    print()
    print(f"{'group':<20} {'nets':>6} {'estimate pF':>11} {'extracted pF':>12} {'error %':>8} "
          f"{'extr/est':>17} {'route/est length':>17} {'per um/table':>17} {'rule':>5}")
    groups = ["late, long, spaced", "late, long", "late, medium", "ruled, not late", "other"]
    for group in groups + ["all"]:
        members = [record for record in records if group == "all" or record["group"] == group]
        if not members:
            continue
        total_estimate = sum(record["estimate"] for record in members)
        total_extracted = sum(record["extracted"] for record in members)
        ratio = quantiles([record["extracted"] / record["estimate"] for record in members])
        length = quantiles([record["length_ratio"] for record in members])
        per_um = quantiles([record["per_um_ratio"] for record in members])
        credit = sum(record["rule_credit"] for record in members) / len(members)
        print(f"{group:<20} {len(members):>6} {total_estimate / 1000:>11.3f} {total_extracted / 1000:>12.3f} "
              f"{100.0 * (total_estimate - total_extracted) / total_extracted:>8.2f} "
              f"{ratio[0]:>5.2f} {ratio[1]:>5.2f} {ratio[2]:>5.2f} {length[0]:>5.2f} {length[1]:>5.2f} {length[2]:>5.2f} "
              f"{per_um[0]:>5.2f} {per_um[1]:>5.2f} {per_um[2]:>5.2f} {credit:>5.2f}")

    print()
    print(f"Nets of {arguments.crowd_length:.0f} um and more by the share of their route that runs beside a "
          "same-layer wire under twice the least spacing: extracted capacitance per routed micron against the "
          "table (10th, 50th and 90th percentile)")
    print()
    print(f"{'share beside':<14} {'nets':>6} {'per um/table':>17} {'late nets':>9}")
    crowded = [record for record in records if record["beside"] is not None]
    for low, high in ((0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.01)):
        members = [record for record in crowded if low <= record["beside"] < high]
        if not members:
            continue
        per_um = quantiles([record["per_um_ratio"] for record in members])
        late_count = sum(1 for record in members if record["group"].startswith("late"))
        print(f"{f'{low:.0%} to {min(high, 1.0):.0%}':<14} {len(members):>6} "
              f"{per_um[0]:>5.2f} {per_um[1]:>5.2f} {per_um[2]:>5.2f} {late_count:>9}")
    with open(arguments.json, "w") as stream:
        json.dump(records, stream, indent=1)
    print()
    print(f"wrote {arguments.json}")


# ----------------------------------------------------------------------------
# Table fitted on the worst paths' nets
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise Unparsed(f"no length on layer {SIGNAL_LAYERS[column]} among the fitted nets")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for position in range(column, size + 1):
                rows[row][position] -= factor * rows[column][position]
    result = [0.0] * size
    for row in reversed(range(size)):
        result[row] = (rows[row][size] - sum(rows[row][position] * result[position]
                                             for position in range(row + 1, size))) / rows[row][row]
    return result


def command_fit(arguments):
    """Per-layer capacitance that best fits the nets of the compared paths, by relative error."""
    import rc_runs
    figures = rc_runs.compared(arguments.rc_dir, arguments.paths)
    selection = rc_correlation.read_selection_nets(arguments.rc_dir / "selection_nets.txt")
    extracted = rc_correlation.read_loads(arguments.rc_dir / "nets_extracted.txt")
    estimates = arguments.estimates
    loads = {tag: {name: float(value) for name, value in read_pairs(estimates / f"estimate_{tag}.txt").items()}
             for tag in ["table", "plain_rule"] + [f"probe_{layer}" for layer in SIGNAL_LAYERS]}
    table = read_table_rc(arguments.table)
    nets = set()
    for value in figures.values():
        if value["rank"] <= arguments.paths:
            nets.update(name for name in selection[value["index"]][1] if extracted.get(name, 0.0) >= arguments.floor)
    nets = sorted(nets)

    # A ruled net's lengths are scaled by the estimate's price of its rule,
    # so that the fitted values act on it as the estimate will.
    rows = []
    for name in nets:
        price = loads["table"][name] / loads["plain_rule"][name] if loads["plain_rule"][name] > 0 else 1.0
        rows.append(([loads[f"probe_{layer}"][name] * price for layer in SIGNAL_LAYERS], extracted[name]))
    size = len(SIGNAL_LAYERS)
    normal = [[sum(row[first] * row[second] / target ** 2 for row, target in rows) for second in range(size)]
              for first in range(size)]
    right = [sum(row[first] / target for row, target in rows) for first in range(size)]
    fitted = dict(zip(SIGNAL_LAYERS, solve(normal, right)))

    def rms(values):
        errors = [(sum(row[index] * values[layer] for index, layer in enumerate(SIGNAL_LAYERS)) - target) / target
                  for row, target in rows]
        return 100.0 * (sum(error * error for error in errors) / len(errors)) ** 0.5

    lines = []
    for line in arguments.table.read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)", line)
        if match and match.group(2) in fitted:
            line = f"{match.group(1)}{fitted[match.group(2)]:.5e}"
        lines.append(line)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{len(nets)} nets of {arguments.floor:.0f} fF and more on the {arguments.paths} compared paths")
    print(f"{'layer':<6} {'table fF/um':>11} {'fitted fF/um':>12}")
    for layer in SIGNAL_LAYERS:
        print(f"{layer:<6} {table[layer]:>11.4f} {fitted[layer]:>12.4f}")
    print(f"per-net rms error {rms(table):.1f}% with the table, {rms(fitted):.1f}% fitted")
    print(f"wrote {arguments.out}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Routes and coupling of the nets on missed RC paths.")
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="list the nets of the paths outside the limit")
    nets.add_argument("rc_dir", type=Path, help="output folder of make check-rc")
    nets.add_argument("--paths", type=int, default=1000)
    nets.add_argument("--limit", type=float, default=5.0)
    nets.add_argument("--floor", type=float, default=2.0, help="least extracted wire capacitance, fF")
    nets.add_argument("--net", action="append", help="a further net to list")
    nets.add_argument("--out", type=Path, required=True)

    table = commands.add_parser("table", help="guide, route, rule and coupling of the listed nets")
    table.add_argument("--nets", type=Path, required=True, help="list written by the nets command")
    table.add_argument("--estimates", type=Path, required=True, help="output folder of rc_nets.tcl")
    table.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF that was extracted")
    table.add_argument("--spef", type=Path, required=True, help="extraction of that DEF")
    table.add_argument("--lef", type=Path, required=True, help="technology LEF")
    table.add_argument("--table", type=Path, required=True, help="layer RC table")
    table.add_argument("--late-nets", type=Path, help="the flow's list of late nets")
    table.add_argument("--neighbours", type=int, default=4)
    table.add_argument("--json", type=Path, required=True)

    scatter = commands.add_parser("scatter", help="figures over every net of the layout")
    scatter.add_argument("rc_dir", type=Path, help="output folder of make check-rc")
    scatter.add_argument("--estimates", type=Path, required=True, help="output folder of rc_nets.tcl on all nets")
    scatter.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF that was extracted")
    scatter.add_argument("--lef", type=Path, required=True, help="technology LEF")
    scatter.add_argument("--table", type=Path, required=True, help="layer RC table")
    scatter.add_argument("--late-nets", type=Path, help="the flow's list of late nets")
    scatter.add_argument("--least-length", type=float, default=20.0, help="least routed length, um")
    scatter.add_argument("--crowd-length", type=float, default=40.0, help="least routed length for neighbours, um")
    scatter.add_argument("--json", type=Path, required=True)

    fit = commands.add_parser("fit", help="per-layer capacitance fitted on the nets of the compared paths")
    fit.add_argument("rc_dir", type=Path, help="output folder of make check-rc")
    fit.add_argument("--estimates", type=Path, required=True, help="output folder of rc_nets.tcl on all nets")
    fit.add_argument("--table", type=Path, required=True, help="layer RC table")
    fit.add_argument("--paths", type=int, default=1000)
    fit.add_argument("--floor", type=float, default=2.0, help="least extracted wire capacitance, fF")
    fit.add_argument("--out", type=Path, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "nets":
            command_nets(arguments)
        elif arguments.command == "table":
            command_table(arguments)
        elif arguments.command == "fit":
            command_fit(arguments)
        else:
            command_scatter(arguments)
    except (Unparsed, rc_correlation.Unparsed, OSError, ValueError, KeyError) as error:
        print(f"rc_nets.py: {error}")
        print("rc_nets.py FAIL (cannot run)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
