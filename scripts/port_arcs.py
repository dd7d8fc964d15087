#!/usr/bin/env python3
# ============================================================================
# port_arcs.py  Clock tree and port arc tables of the Liberty views
# ============================================================================

import argparse
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation, ROUND_HALF_UP
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CLOCKS = ("core_clk", "fab_clk")
RESETS = ("core_rst_n", "fab_rst_n")
TRANSITION = Decimal(20)

CLOCK_VARIABLES = ("related_pin_transition", "input_net_transition")
DATA_VARIABLES = ("constrained_pin_transition",)
LOAD_VARIABLES = ("total_output_net_capacitance",)


class ArcError(Exception):
    pass


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


# ----------------------------------------------------------------------------
# Rows of the port arc table
# ----------------------------------------------------------------------------

S_AXIS_INPUTS = (bits("s_axis_tdata", 64) + bits("s_axis_tkeep", 8) + ["s_axis_tlast"]
                 + bits("s_axis_tdest", 3) + ["s_axis_tuser", "s_axis_tvalid"])
M_AXIS_OUTPUTS = (bits("m_axis_tdata", 64) + bits("m_axis_tkeep", 8) + ["m_axis_tlast"]
                  + bits("m_axis_tdest", 3) + ["m_axis_tvalid"])
SB_OUTPUTS = ["sb_idle"] + bits("sb_done", 7) + bits("sb_error", 7)
HANDSHAKE_OUTPUTS = ["s_axis_tready"] + bits("s_axis_room", 7)

INPUT_ROWS = [
    ("``s_axis_*`` inputs",   S_AXIS_INPUTS,               "fab_clk"),
    ("``m_axis_tready``",     ["m_axis_tready"],           "fab_clk"),
    ("``sb_enable``",         ["sb_enable"],               "core_clk"),
    ("``scan_in[20:0]``",     bits("scan_in", 21),         "core_clk"),
    ("``scan_in[31:21]``",    bits("scan_in", 32)[:11],    "fab_clk"),
]

OUTPUT_ROWS = [
    ("``s_axis_tready``, ``s_axis_room``",        HANDSHAKE_OUTPUTS,                     "fab_clk"),
    ("``m_axis_*`` outputs",                      M_AXIS_OUTPUTS,                        "fab_clk"),
    ("``sb_*`` outputs",                          SB_OUTPUTS,                            "core_clk"),
    ("``m_axis_tvalid``, ``s_axis_tready``,\n``s_axis_room``",
                                                  ["m_axis_tvalid"] + HANDSHAKE_OUTPUTS, "core_clk"),
]


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)|(\S))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def get(self, name):
        for key, value in self.attributes:
            if key == name:
                return value
        return None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        quoted, mark, word, stray = match.groups()
        if stray is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise ArcError(f"{path}: unreadable character {stray!r} near line {line}")
        if quoted is not None:
            tokens.append(("string", quoted[1:-1]))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_liberty(path):
    try:
        raw = Path(path).read_text()
    except OSError as error:
        raise ArcError(f"{path}: cannot be read ({error.strerror})")
    if not re.search(r"/\*[^*]*Early times[^*]*sdf_cond", raw):
        raise ArcError(f"{path}: no comment naming the sdf_cond groups as the early times")
    tokens = tokenize(raw, path)
    position = 0

    def expect(mark, context):
        nonlocal position
        if position >= len(tokens) or tokens[position] != ("mark", mark):
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise ArcError(f"{path}: expected '{mark}' in {context}, found '{found}'")
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != ("mark", "}"):
            kind, name = tokens[position]
            if kind == "mark":
                raise ArcError(f"{path}: unexpected '{name}' in {group.kind}({','.join(group.args)})")
            position += 1
            if position < len(tokens) and tokens[position] == ("mark", ":"):
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ("mark", ";"):
                    value.append(tokens[position][1])
                    position += 1
                expect(";", f"attribute {name}")
                group.attributes.append((name, " ".join(value)))
                continue
            expect("(", f"statement {name}")
            args = []
            while position < len(tokens) and tokens[position] != ("mark", ")"):
                if tokens[position] != ("mark", ","):
                    args.append(tokens[position][1])
                position += 1
            expect(")", f"statement {name}")
            if position < len(tokens) and tokens[position] == ("mark", "{"):
                position += 1
                child = Group(name, args)
                body(child)
                expect("}", f"group {name}({','.join(args)})")
                group.groups.append(child)
            else:
                expect(";", f"attribute {name}")
                group.attributes.append((name, args))

    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise ArcError(f"{path}: unbalanced '}}'")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ArcError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def read_view(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = [cell for cell in library.children("cell") if cell.args == ["kiviuq_lzwd"]]
    if len(cells) != 1:
        raise ArcError(f"{path}: no single cell kiviuq_lzwd")

    pins = {}
    pin_groups = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        pin_groups += bus.children("pin")
    for pin in pin_groups:
        for name in pin.args:
            pins[name] = pin
    return templates, pins


# ----------------------------------------------------------------------------
# Table look-up
# ----------------------------------------------------------------------------

def numbers(text, where):
    try:
        return [Decimal(value.strip()) for value in text.split(",")]
    except InvalidOperation:
        raise ArcError(f"{where}: not a list of numbers: '{text}'")


def axis_weights(index, target, where):
    if index != sorted(index) or len(set(index)) != len(index):
        raise ArcError(f"{where}: index not increasing")
    if target == "first":
        return [(0, Decimal(1))], False
    if target in index:
        return [(index.index(target), Decimal(1))], False
    if target < index[0] or target > index[-1]:
        raise ArcError(f"{where}: {target} lies outside the index {index[0]} to {index[-1]}")
    upper = next(number for number, point in enumerate(index) if point > target)
    fraction = (target - index[upper - 1]) / (index[upper] - index[upper - 1])
    return [(upper - 1, 1 - fraction), (upper, fraction)], True


def look_up(table, templates, targets, where):
    where = f"{where} {table.kind}"
    if not table.args:
        raise ArcError(f"{where}: no template named")
    values = table.get("values")
    if not isinstance(values, list) or not values:
        raise ArcError(f"{where}: no values")
    rows = [numbers(row, where) for row in values]

    if table.args[0] == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ArcError(f"{where}: scalar table with more than one value")
        return rows[0][0], None, set()
    template = templates.get(table.args[0])
    if template is None:
        raise ArcError(f"{where}: template {table.args[0]} is not defined")

    variables, indices = [], []
    for axis in (1, 2, 3):
        variable = template.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.get(f"index_{axis}") or template.get(f"index_{axis}")
        if not isinstance(index, list) or len(index) != 1:
            raise ArcError(f"{where}: no index_{axis} for {variable}")
        variables.append(variable)
        indices.append(numbers(index[0], where))
    if not variables or len(variables) > 2:
        raise ArcError(f"{where}: template {table.args[0]} has {len(variables)} variables")

    # One row per point of index_1
    if len(variables) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    width = len(indices[1]) if len(variables) == 2 else 1
    if len(rows) != len(indices[0]) or any(len(row) != width for row in rows):
        raise ArcError(f"{where}: values do not match the template {table.args[0]}")

    weights, interpolated, first_load = [], set(), None
    for variable, index in zip(variables, indices):
        if variable not in targets:
            raise ArcError(f"{where}: unexpected variable {variable} in template {table.args[0]}")
        axis, between = axis_weights(index, targets[variable], f"{where} {variable}")
        weights.append(axis)
        if between:
            interpolated.add(variable)
        if variable in LOAD_VARIABLES:
            first_load = index[0]
    if len(weights) == 1:
        weights.append([(0, Decimal(1))])

    value = sum(rows[row][column] * row_weight * column_weight
                for row, row_weight in weights[0] for column, column_weight in weights[1])
    return value, first_load, interpolated


def arcs(pins, port, clock, timing_type, path):
    if port not in pins:
        raise ArcError(f"{path}: port {port} is missing")
    found = [group for group in pins[port].children("timing")
             if group.get("timing_type") == timing_type and (clock is None or group.get("related_pin") == clock)]
    if not found:
        raise ArcError(f"{path}: port {port} has no {timing_type} arc from {clock or 'its own port'}")
    return found


def tables(group, kinds, where):
    found = [table for table in group.groups if table.kind in kinds]
    if not found:
        raise ArcError(f"{where}: none of {', '.join(kinds)}")
    return found


# ----------------------------------------------------------------------------
# Figures of one corner
# ----------------------------------------------------------------------------

def corner_figures(path, notes):
    templates, pins = read_view(path)
    clock_targets = {variable: TRANSITION for variable in CLOCK_VARIABLES}
    figures = {"tree": {}, "inputs": {}, "outputs": {}, "loads": []}
    accounted = set()

    # Clock tree arcs
    for clock in CLOCKS:
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            groups = arcs(pins, clock, None, timing_type, path)
            if len(groups) != 1:
                raise ArcError(f"{path}: {len(groups)} {timing_type} arcs on {clock}")
            where = f"{path}: {clock} {timing_type}"
            (table,) = tables(groups[0], ("cell_rise",), where)
            value, _, between = look_up(table, templates, clock_targets, where)
            figures["tree"][clock, timing_type] = value
            for variable in between:
                notes.add((f"``{timing_type}`` of {clock}", variable))
        for group in pins[clock].children("timing"):
            accounted.add(id(group))

    # Setup and hold
    targets = dict(clock_targets, **{variable: TRANSITION for variable in DATA_VARIABLES})
    for label, ports, clock in INPUT_ROWS:
        for timing_type in ("setup_rising", "hold_rising"):
            values = []
            for port in ports:
                for group in arcs(pins, port, clock, timing_type, path):
                    accounted.add(id(group))
                    where = f"{path}: {port} {timing_type} from {clock}"
                    for table in tables(group, ("rise_constraint", "fall_constraint"), where):
                        value, _, between = look_up(table, templates, targets, where)
                        values.append(value)
                        for variable in between:
                            notes.add((f"{timing_type.split('_')[0]} of {label} on {clock}", variable))
            figures["inputs"][label, timing_type] = max(values)

    # Clock to output
    targets = dict(clock_targets, **{variable: "first" for variable in LOAD_VARIABLES})
    for label, ports, clock in OUTPUT_ROWS:
        early, late = [], []
        for port in ports:
            groups = arcs(pins, port, clock, "rising_edge", path)
            sides = {"early": [group for group in groups if group.get("sdf_cond") is not None],
                     "late": [group for group in groups if group.get("sdf_cond") is None]}
            for side, members in sides.items():
                if not members:
                    raise ArcError(f"{path}: port {port} has no {side} rising_edge arc from {clock}")
                for group in members:
                    accounted.add(id(group))
                    where = f"{path}: {port} {side} rising_edge from {clock}"
                    for table in tables(group, ("cell_rise", "cell_fall"), where):
                        value, first_load, between = look_up(table, templates, targets, where)
                        if first_load is None:
                            raise ArcError(f"{where} {table.kind}: no output load index")
                        (early if side == "early" else late).append(value)
                        figures["loads"].append(first_load)
                        for variable in between:
                            notes.add((f"clock-to-output of {label.replace(chr(10), ' ')} on {clock}", variable))
        figures["outputs"][label] = (min(early), max(late))

    # Arcs the tables leave out
    for name, pin in pins.items():
        if name in RESETS:
            continue
        for group in pin.children("timing"):
            if id(group) not in accounted:
                raise ArcError(f"{path}: {group.get('timing_type')} arc of {name} from "
                               f"{group.get('related_pin')} belongs to no row of the tables")
    return figures


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def ps(value):
    return str(value.quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))


def rst_table(header, body, least_widths):
    split = lambda row: [str(cell).split("\n") for cell in row]
    widths = [max([least] + [len(line) for row in [header] + body for line in split(row)[column]])
              for column, least in enumerate(least_widths)]
    rule = "  ".join("=" * width for width in widths)

    def lines(row):
        cells = split(row)
        height = max(len(cell) for cell in cells)
        # The first column must lead a row in rst, the other short cells stand on its last line
        cells = cells[:1] + [[""] * (height - len(cell)) + cell for cell in cells[1:]]
        return ["  ".join((cell[line] if line < len(cell) else "").ljust(width)
                          for cell, width in zip(cells, widths)).rstrip() for line in range(height)]

    text = [rule] + lines(header) + [rule]
    for row in body:
        text += lines(row)
    return "\n".join(text + [rule])


def main():
    parser = argparse.ArgumentParser(description="Write the clock tree and port arc tables of a grade's Liberty views as rst")
    parser.add_argument("folder", help="folder of kiviuq_lzwd_{slow,typical,fast}.lib")
    parser.add_argument("--run", required=True, help="run or trial and commit that made the views, as the tables name them")
    parser.add_argument("--output", help="rst file to write; standard output without it")
    args = parser.parse_args()

    notes = {}
    try:
        figures = {}
        for corner, name in CORNERS:
            notes[corner] = set()
            figures[corner] = corner_figures(Path(args.folder) / f"kiviuq_lzwd_{name}.lib", notes[corner])
    except ArcError as error:
        print(f"port_arcs: {error}", file=sys.stderr)
        return 1

    # Clock tree table
    tree_rows = []
    for corner, _ in CORNERS:
        for clock in CLOCKS:
            tree_rows.append((clock, corner, ps(figures[corner]["tree"][clock, "min_clock_tree_path"]),
                              ps(figures[corner]["tree"][clock, "max_clock_tree_path"])))

    # Port arc table
    arc_rows = []
    for label, _, clock in INPUT_ROWS:
        for timing_type in ("setup_rising", "hold_rising"):
            arc_rows.append([timing_type.split("_")[0], label, clock]
                            + [ps(figures[corner]["inputs"][label, timing_type]) for corner, _ in CORNERS])
    for label, _, clock in OUTPUT_ROWS:
        arc_rows.append(["clock-to-output", label, clock]
                        + [" to ".join(ps(value) for value in figures[corner]["outputs"][label])
                           for corner, _ in CORNERS])

    loads = [load for corner, _ in CORNERS for load in figures[corner]["loads"]]
    tree_intro = (
        f"The Liberty views carry the tree as a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on "
        f"each clock port. Their rise values for {args.run} are given below in ps, read from the tables at a "
        f"clock transition of 20 ps at the port.")
    arc_intro = (
        f"The port arcs of the Liberty views of {args.run} are summarized below in ps. They were read at a "
        f"transition of 20 ps on the clock port and on the data port. Setup and hold are the greatest over the "
        f"ports of a row and over the rise and fall tables. Clock-to-output runs from the least early figure "
        f"to the greatest late figure, at the first load point of each table ({ps(min(loads))} to "
        f"{ps(max(loads))} fF). The early figures are those of the arcs with an ``sdf_cond``.")
    axis_names = {"related_pin_transition": "clock", "input_net_transition": "clock",
                  "constrained_pin_transition": "data"}
    interpolated = [f"- {corner}, {row}, at the {axis_names[variable]} transition"
                    for corner, _ in CORNERS for row, variable in sorted(notes[corner])]
    if interpolated:
        note = ["Note that 20 ps is not an index point of the tables below, whose values were interpolated "
                "linearly between the two points either side:", ""] + interpolated
    else:
        note = ["Every value was read at an index point of its table, without interpolation."]

    text = [
        f".. Generated by scripts/port_arcs.py from the Liberty views of {args.run}.",
        ".. Edit the generator or its inputs, not this file.",
        "",
        textwrap.fill(tree_intro, 78),
        "",
        rst_table(("Clock", "Corner", "``min_clock_tree_path``", "``max_clock_tree_path``"),
                  tree_rows, (9, 6, 25, 25)),
        "",
        textwrap.fill(arc_intro, 78),
        "",
        rst_table(("Arc", "Ports", "Clock", "SS", "TT", "FF"), arc_rows, (15, 40, 8, 15, 15, 15)),
        "",
        textwrap.fill(note[0], 78),
    ] + note[1:] + [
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
