#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin map of the final layout as an rst table
# ============================================================================

import argparse
import re
import sys
import textwrap
import tkinter
from pathlib import Path

MODES = ("func", "shift")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def read_def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    pins = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (name and direction and place and shapes):
            raise TableError(f"{path}: unparsed pin entry: {entry[:120]}")
        if place.group(3) != "N":
            raise TableError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, only N is read")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, [(origin_x + int(x)) / dbu for x in (x0, x1)], [(origin_y + int(y)) / dbu for y in (y0, y1)])
                 for layer, x0, y0, x1, y1 in shapes]
        pins.append({"name": name.group(1), "direction": direction.group(1).lower(),
                     "use": use.group(1).lower() if use else "signal", "boxes": boxes})
    if len(pins) != int(section.group(1)):
        raise TableError(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return die_box, pins


def pin_edge(die, box):
    x_low, y_low, x_high, y_high = die
    _, xs, ys = box
    gaps = {"west": min(xs) - x_low, "east": x_high - max(xs), "south": min(ys) - y_low, "north": y_high - max(ys)}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1e-6:
        raise TableError(f"pin shape at x {xs}, y {ys} does not touch the die edge")
    return edge


# ----------------------------------------------------------------------------
# Constraints, evaluated per mode
# ----------------------------------------------------------------------------

# The constraints are sourced in a plain Tcl interpreter whose SDC commands
# only record what they are given. The signoff helper that the constraints
# source sees no timer there and gives -clock alone, as before the tree.
RECORDER = r"""
set ::records {}
rename unknown tcl_unknown
proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\*|[0-9]+)$} [lindex $args 0]]} { return "\[[lindex $args 0]\]" }
    tcl_unknown {*}$args
}
proc record {args} { lappend ::records $args }
proc match_names {names patterns} {
    set found {}
    foreach pattern $patterns {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        foreach name $names { if {[string match $pattern $name]} { lappend found $name } }
    }
    return $found
}
proc get_ports {args} {
    set patterns [lindex $args end]
    set found [lmap name [match_names $::port_names $patterns] { string cat P: $name }]
    if {![llength $found] && "-quiet" ni $args} { error "get_ports: no port matches $patterns" }
    return $found
}
proc get_clocks {patterns} {
    set found [lmap name [match_names [dict keys $::clocks] $patterns] { string cat C: $name }]
    if {![llength $found]} { error "get_clocks: no clock matches $patterns" }
    return $found
}
proc get_lib_cells {args} { return L:[lindex $args end] }
proc all_inputs {} { lmap name $::input_names { string cat P: $name } }
proc all_outputs {} { lmap name $::output_names { string cat P: $name } }
proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    dict set ::clocks $name $period
    record clock $name $period [lindex $args end]
}
proc port_delay {kind args} {
    set clock {}
    set bound max
    set positional {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock         { set clock [lindex $args [incr at]] }
            -reference_pin { incr at }
            -min           { set bound min }
            -max           { set bound max }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    if {$word ni {-add_delay -clock_fall -rise -fall}} { error "$kind delay: option $word not read" }
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {[llength $positional] != 2 || $clock eq ""} { error "$kind delay: $args not read" }
    lassign $positional value ports
    foreach port $ports { record $kind $port $clock $bound $value }
}
proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }
proc set_case_analysis {value ports} { foreach port $ports { record case $port $value } }
proc set_max_delay {value args} {
    set from [expr {[lsearch $args -from] >= 0 ? [lindex $args [expr {[lsearch $args -from] + 1}]] : {}}]
    foreach object $from { record max_delay $object $value }
}
proc set_driving_cell {args} { record driver [lindex $args [expr {[lsearch $args -lib_cell] + 1}]] }
proc set_load {value ports} { record load $value }
proc set_false_path {args} {}
proc set_clock_uncertainty {args} {}
proc set_timing_derate {args} {}
"""


def evaluate_constraints(sdc, pins, mode):
    tcl = tkinter.Tcl()
    tcl.eval(RECORDER)
    signals = [pin for pin in pins if pin["use"] == "signal"]
    tcl.call("set", "::port_names", tuple(pin["name"] for pin in signals))
    tcl.call("set", "::input_names", tuple(pin["name"] for pin in signals if pin["direction"] == "input"))
    tcl.call("set", "::output_names", tuple(pin["name"] for pin in signals if pin["direction"] == "output"))
    tcl.eval("set ::clocks {}")
    for name in ("SYNTH_GUARD_PS", "SDC_NO_DRIVERS"):
        tcl.eval(f"unset -nocomplain ::env({name})")
    tcl.call("set", "::env(SIGNOFF_MODE)", mode)
    try:
        tcl.call("source", str(sdc))
    except tkinter.TclError:
        trace = tcl.eval("set ::errorInfo").splitlines()
        raise TableError(f"{sdc}, mode {mode}: " + " / ".join(line.strip() for line in trace[:4]))
    return [tcl.splitlist(record) for record in tcl.splitlist(tcl.eval("set ::records"))]


def port_timing(records, mode):
    timing = {}
    facts = {"periods": {}, "drivers": set(), "loads": set()}

    def entry(object_name):
        return timing.setdefault(object_name[2:], {"clocks": {}, "case": None, "max_delay": None, "clock": None})

    for record in records:
        kind = record[0]
        if kind == "clock":
            facts["periods"][record[1]] = float(record[2])
            for port in record[3:] if len(record) > 3 else []:
                for name in (port.split() if " " in port else [port]):
                    entry(name)["clock"] = record[1]
        elif kind in ("input", "output"):
            _, port, clock, bound, value = record
            values = entry(port)["clocks"].setdefault(clock.removeprefix("C:"), {"kind": kind})
            values[bound] = float(value)
        elif kind == "case":
            entry(record[1])["case"] = record[2]
        elif kind == "max_delay" and record[1].startswith("P:"):
            entry(record[1])["max_delay"] = float(record[2])
        elif kind == "driver":
            facts["drivers"].add(record[1])
        elif kind == "load":
            facts["loads"].add(record[1])
    for name, item in timing.items():
        for clock, values in item["clocks"].items():
            if "max" not in values:
                raise TableError(f"mode {mode}: {name} has no maximum delay on {clock}")
            if values.get("min", 0.0) != 0.0:
                raise TableError(f"mode {mode}: {name} has a minimum delay of {values['min']} ps on {clock}, "
                                 "where the table assumes 0")
    return timing, facts


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def budget_text(name, timings):
    func, shift = (timings[mode].get(name) for mode in MODES)
    if func is None or shift is None:
        raise TableError(f"{name}: not constrained in both modes")
    if func["clock"]:
        return "clock", "clock"
    if func["clocks"]:
        if sorted(func["clocks"]) != sorted(shift["clocks"]):
            raise TableError(f"{name}: timed on {sorted(func['clocks'])} in func, {sorted(shift['clocks'])} in shift")
        clocks = sorted(func["clocks"])
        values = [" / ".join(f"{timing['clocks'][clock]['max'] / 1000:.3f}" for timing in (func, shift))
                  for clock in clocks]
        return ", ".join(clocks), ", ".join(values)
    if func["case"] is not None and shift["case"] is not None:
        return "static", f"held {func['case']} / {shift['case']}"
    if func["max_delay"] is not None and shift["max_delay"] is not None:
        return "async", "none"
    raise TableError(f"{name}: no clock, budget, case value or bound in the constraints")


def rows(die, pins, timings):
    signal_rows = []
    for pin in pins:
        if pin["use"] != "signal":
            continue
        if len(pin["boxes"]) != 1:
            raise TableError(f"{pin['name']}: {len(pin['boxes'])} shapes, one expected")
        box = pin["boxes"][0]
        edge = pin_edge(die, box)
        axis = 1 if edge in ("west", "east") else 0
        position = sum(box[1 + axis]) / 2
        clock, budget = budget_text(pin["name"], timings)
        bus = BUS.match(pin["name"])
        signal_rows.append({"base": bus.group(1) if bus else pin["name"], "index": int(bus.group(2)) if bus else None,
                            "direction": pin["direction"], "edge": edge, "layer": box[0], "axis": "xy"[axis],
                            "position": position, "clock": clock, "budget": budget})

    edge_order = {"west": 0, "south": 1, "east": 2, "north": 3}
    signal_rows.sort(key=lambda row: (edge_order[row["edge"]], row["position"]))
    groups = []
    for row in signal_rows:
        last = groups[-1][-1] if groups else None
        joins = (last is not None and row["index"] is not None and last["index"] is not None
                 and all(row[key] == last[key] for key in ("base", "direction", "edge", "layer", "clock", "budget"))
                 and abs(row["index"] - last["index"]) == 1
                 and (len(groups[-1]) < 2 or row["index"] - last["index"] == last["index"] - groups[-1][-2]["index"]))
        if joins:
            groups[-1].append(row)
        else:
            groups.append([row])

    table = []
    for group in groups:
        first = group[0]
        if len(group) == 1:
            name = first["base"] if first["index"] is None else f"{first['base']}[{first['index']}]"
            position = f"{first['axis']} {first['position']:.3f}"
        else:
            low, high = min(group, key=lambda row: row["index"]), max(group, key=lambda row: row["index"])
            name = f"{first['base']}[{high['index']}:{low['index']}]"
            step = abs(high["position"] - low["position"]) / (len(group) - 1)
            position = f"{first['axis']} {low['position']:.3f} to {high['position']:.3f}, step {step:.3f}"
        table.append((name, first["direction"], first["edge"], first["layer"], position, first["clock"], first["budget"]))

    for pin in pins:
        if pin["use"] == "signal":
            continue
        layers = sorted({box[0] for box in pin["boxes"]})
        centres = sorted(sum(box[1]) / 2 for box in pin["boxes"])
        if len(centres) > 1:
            step = (centres[-1] - centres[0]) / (len(centres) - 1)
            position = f"x {centres[0]:.3f} to {centres[-1]:.3f}, step {step:.3f}"
        else:
            position = f"x {centres[0]:.3f}"
        table.append((pin["name"], pin["direction"], "over the block", ", ".join(layers), position, "", pin["use"]))
    return table, signal_rows


def rst_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pin map of the final DEF and the constraints as rst")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--run", required=True, help="run and commit that made the DEF, as the table names them")
    parser.add_argument("--output", help="rst file to write; standard output without it")
    args = parser.parse_args()

    try:
        die, pins = read_def_pins(args.def_file)
        timings, facts = {}, {}
        for mode in MODES:
            timings[mode], facts[mode] = port_timing(evaluate_constraints(args.sdc, pins, mode), mode)
        table, signal_rows = rows(die, pins, timings)
    except (TableError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    widths = sorted({f"{min(box[1][1] - box[1][0], box[2][1] - box[2][0]):.3f}"
                     for pin in pins if pin["use"] == "signal" for box in pin["boxes"]})
    depths = sorted({f"{max(box[1][1] - box[1][0], box[2][1] - box[2][0]):.3f}"
                     for pin in pins if pin["use"] == "signal" for box in pin["boxes"]})
    spacing = {}
    for row in signal_rows:
        spacing.setdefault(row["edge"], []).append(row["position"])
    gaps = []
    for edge in ("west", "south", "east", "north"):
        positions = sorted(spacing.get(edge, []))
        if len(positions) > 1:
            gaps.append(f"{min(b - a for a, b in zip(positions, positions[1:])):.3f} um on the {edge} edge")
    periods = facts["func"]["periods"]
    intro = (
        f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um with its origin at the lower left corner, "
        f"and positions are pin centres in um ({args.run}). A bus is one row, whose first position is bit 0 "
        f"and whose step is the mean pitch between bits. Every signal pin is a shape {' or '.join(widths)} um "
        f"wide that reaches {' or '.join(depths)} um into the block. The least distance between neighbouring "
        f"pins is {', '.join(gaps[:-1])} and {gaps[-1]}. A budget is the maximum delay outside the "
        f"block in ns, in mode func / mode shift, and its minimum is 0 in both modes. In func, core_clk has a "
        f"period of {periods['core_clk'] / 1000:.3f} ns and fab_clk {periods['fab_clk'] / 1000:.3f} ns, and in "
        f"shift both have {facts['shift']['periods']['core_clk'] / 1000:.3f} ns.")
    text = [
        f".. Generated by scripts/pin_table.py from the final DEF and the constraints of {args.run}.",
        ".. Edit the generator or its inputs, not this file.",
        "",
        textwrap.fill(intro, 78),
        "",
        rst_table(("Pin", "Dir", "Edge", "Layer", "Position (um)", "Clock", "Budget (ns)"), table),
        "",
    ]
    output = "\n".join(text)
    if args.output:
        Path(args.output).write_text(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
