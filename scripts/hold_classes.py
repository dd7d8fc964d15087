#!/usr/bin/env python3
# =============================================================================
# hold_classes.py  Hold buffers counted by the paths they serve
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD_NAME = re.compile(r"^hold\d+$")
# Ports that the constraints exempt from hold checks
HOLD_FREE_PORTS = {"core_rst_n", "fab_rst_n", "scan_mode", "scan_en"}
CLOCK_PINS = {"flop": "CLK", "latch": "CLK", "icg": "CLK", "macro": "clk"}
ASYNC_PINS = {"RESETN", "SETN"}
KINDS = {"macro", "icg", "latch", "flop", "buffer", "inverter", "tie", "logic"}

CLASSES = [
    ("scan_same", "scan hop under one leaf clock gate"),
    ("scan_between", "scan hop between gates or units"),
    ("functional", "functional register to register"),
    ("macro", "macro inputs (fakeram pins)"),
    ("crossing_reset", "clock-domain crossings and reset paths"),
    ("other", "other"),
]
# A buffer goes to the endpoint of least hold slack among those it feeds.
# Where several endpoints tie, or one is reached from startpoints of several
# classes, the first class in this order wins.
PRECEDENCE = ["macro", "crossing_reset", "scan_between", "scan_same", "functional", "other"]

# Endpoints within this much of the least slack behind a buffer count as
# the ones it serves
SLACK_TIE_PS = 0.5


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading the connectivity
# -----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.kind = {}
        self.master = {}
        self.pins = defaultdict(dict)
        self.directions = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.slack = {}


def read_nets(path):
    design = Design()
    expected = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if expected is not None:
                raise Unreadable(f"{where}: text after the end record")
            if not fields:
                raise Unreadable(f"{where}: empty line")
            record = fields[0]
            if record == "design" and len(fields) == 2:
                continue
            if record == "inst" and len(fields) == 4:
                _, name, master, kind = fields
                if kind not in KINDS:
                    raise Unreadable(f"{where}: unknown cell kind {kind}")
                design.kind[name] = kind
                design.master[name] = master
            elif record == "pin" and len(fields) == 5:
                _, inst, pin, direction, net = fields
                if inst not in design.kind:
                    raise Unreadable(f"{where}: pin of an unlisted cell {inst}")
                design.pins[inst][pin] = net
                design.directions[(inst, pin)] = direction
                if direction == "output":
                    if net in design.driver:
                        raise Unreadable(f"{where}: net {net} has two drivers")
                    design.driver[net] = ("inst", inst, pin)
                elif direction == "input":
                    design.loads[net].append(("inst", inst, pin))
                else:
                    raise Unreadable(f"{where}: pin direction {direction} is not handled")
            elif record == "port" and len(fields) == 4:
                _, name, direction, net = fields
                design.ports[name] = direction
                if direction == "input":
                    design.driver[net] = ("port", name, None)
                elif direction == "output":
                    design.loads[net].append(("port", name, None))
                else:
                    raise Unreadable(f"{where}: port direction {direction} is not handled")
            elif record == "slack" and len(fields) == 4:
                _, inst, pin, value = fields
                if inst not in design.kind:
                    raise Unreadable(f"{where}: slack of an unlisted cell {inst}")
                try:
                    design.slack[(inst, pin)] = float(value)
                except ValueError:
                    raise Unreadable(f"{where}: slack {value} is no number") from None
            elif record == "end" and len(fields) == 2 and fields[1].isdigit():
                expected = int(fields[1])
            else:
                raise Unreadable(f"{where}: unparsed line: {line.rstrip()}")
    if expected is None:
        raise Unreadable(f"{path}: no end record, the file is cut short")
    if expected != len(design.kind):
        raise Unreadable(f"{path}: {len(design.kind)} cells read, the end record says {expected}")
    if not design.slack:
        raise Unreadable(f"{path}: no endpoint slack")
    return design


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

def clock_source(design, net, memo):
    """(leaf clock gate or None, clock port) behind a clock net."""
    if net in memo:
        return memo[net]
    memo[net] = (None, "?")
    driver = design.driver.get(net)
    result = (None, "?")
    if driver and driver[0] == "port":
        result = (None, driver[1])
    elif driver:
        inst = driver[1]
        kind = design.kind[inst]
        if kind == "icg":
            _, root = clock_source(design, design.pins[inst].get("CLK"), memo)
            result = (inst, root)
        elif kind in ("buffer", "inverter"):
            inputs = [pin for pin in design.pins[inst] if design.directions[(inst, pin)] == "input"]
            if len(inputs) == 1:
                result = clock_source(design, design.pins[inst][inputs[0]], memo)
    memo[net] = result
    return result


def clocking(design):
    """{register or macro: (leaf gate or None, clock port)}"""
    memo = {}
    clocks = {}
    for inst, kind in design.kind.items():
        pin = CLOCK_PINS.get(kind)
        if pin and pin in design.pins[inst]:
            clocks[inst] = clock_source(design, design.pins[inst][pin], memo)
    return clocks


# -----------------------------------------------------------------------------
# Paths through the hold buffers
# -----------------------------------------------------------------------------

def output_nets(design, inst):
    return [net for pin, net in design.pins[inst].items() if design.directions[(inst, pin)] == "output"]


def input_nets(design, inst):
    return [net for pin, net in design.pins[inst].items() if design.directions[(inst, pin)] == "input"]


def endpoints_of(design, net, memo, stack=()):
    """Endpoints (kind, cell, pin) reached from a net through hold buffers and logic."""
    if net in memo:
        return memo[net]
    if net in stack:
        return frozenset()
    found = set()
    for load in design.loads.get(net, []):
        source, name, pin = load
        if source == "port":
            found.add(("port", name, None))
            continue
        kind = design.kind[name]
        if kind in ("buffer", "inverter", "logic"):
            for out in output_nets(design, name):
                found |= endpoints_of(design, out, memo, stack + (net,))
        elif kind == "flop" and pin == "SI":
            found.add(("scan", name, pin))
        elif kind in ("flop", "latch") and pin in ASYNC_PINS:
            found.add(("async", name, pin))
        elif kind in ("flop", "latch") and pin != "CLK":
            found.add(("data", name, pin))
        elif kind == "icg" and pin != "CLK":
            found.add(("enable", name, pin))
        elif kind == "macro" and pin != "clk":
            found.add(("macro", name, pin))
        else:
            found.add(("clock", name, pin))
    memo[net] = frozenset(found)
    return memo[net]


def startpoints_of(design, net, memo, stack=()):
    """Startpoints (kind, cell) behind a net, through buffers and logic."""
    if net in memo:
        return memo[net]
    if net in stack:
        return frozenset()
    driver = design.driver.get(net)
    if driver is None:
        found = {("none", net)}
    elif driver[0] == "port":
        found = {("port", driver[1])}
    else:
        inst = driver[1]
        kind = design.kind[inst]
        if kind in ("buffer", "inverter", "logic"):
            found = set()
            for source in input_nets(design, inst):
                found |= startpoints_of(design, source, memo, stack + (net,))
        elif kind == "tie":
            found = {("tie", inst)}
        else:
            found = {(kind, inst)}
    memo[net] = frozenset(found)
    return memo[net]


def pair_class(design, clocks, start, end):
    start_kind, start_cell = start
    end_kind, end_cell, _ = end
    if end_kind == "macro":
        return "macro", "macro input"
    if start_kind == "flop" and design.master[start_cell].startswith("DFFASR"):
        return "crossing_reset", "reset synchronizer"
    if end_kind == "async":
        return "crossing_reset", "asynchronous reset pin"
    if start_kind in ("flop", "macro", "latch", "icg") and end_kind in ("scan", "data", "enable"):
        start_root = clocks.get(start_cell, (None, "?"))[1]
        end_root = clocks.get(end_cell, (None, "?"))[1]
        if start_root != end_root:
            return "crossing_reset", "clock-domain crossing"
    if start_kind == "port":
        return "other", "input port " + re.sub(r"\[\d+\]$", "", start_cell)
    if end_kind == "port":
        return "other", "output port " + re.sub(r"\[\d+\]$", "", end_cell)
    if end_kind == "scan" and start_kind == "flop":
        if clocks.get(start_cell, (None,))[0] == clocks.get(end_cell, (None,))[0]:
            return "scan_same", "scan hop, same gate"
        return "scan_between", "scan hop, gates differ"
    if end_kind == "data" and start_kind in ("flop", "macro", "latch"):
        return "functional", "register to register" if start_kind != "macro" else "macro read data"
    if end_kind == "enable" and start_kind in ("flop", "macro", "latch"):
        return "other", "clock-gate enable"
    if start_kind == "tie":
        return "other", "constant"
    return "other", f"{start_kind} to {end_kind}"


def classify(design):
    holds = {name for name in design.kind if HOLD_NAME.match(name)}
    if not holds:
        raise Unreadable("no hold buffer (a cell named hold<N>) in the database")
    odd = sorted(name for name in holds if design.kind[name] != "buffer")
    if odd:
        raise Unreadable(f"{len(odd)} cells named hold<N> are no buffers, first {odd[0]} ({design.master[odd[0]]})")

    clocks = clocking(design)
    forward, backward = {}, {}
    chain_of = {}
    classes = Counter()
    details = Counter()
    masters = defaultdict(Counter)
    mixed = 0
    untimed = 0
    for name in sorted(holds):
        head = name
        while True:
            driver = design.driver.get(design.pins[head].get("A"))
            if driver and driver[0] == "inst" and driver[1] in holds:
                head = driver[1]
            else:
                break
        chain_of[name] = head
        starts = [start for start in startpoints_of(design, design.pins[head].get("A"), backward)
                  if not (start[0] == "port" and start[1] in HOLD_FREE_PORTS)]
        ends = set()
        for out in output_nets(design, name):
            ends |= endpoints_of(design, out, forward)
        timed = [end for end in ends if (end[1], end[2]) in design.slack]
        if timed:
            least = min(design.slack[(end[1], end[2])] for end in timed)
            chosen = [end for end in timed if design.slack[(end[1], end[2])] <= least + SLACK_TIE_PS]
        else:
            chosen = list(ends)
            untimed += 1
        found = {}
        for end in chosen:
            for start in starts:
                label, detail = pair_class(design, clocks, start, end)
                found.setdefault(label, detail)
        if not found:
            found = {"other": "no endpoint or startpoint"}
        if len(found) > 1:
            mixed += 1
        label = next(label for label in PRECEDENCE if label in found)
        classes[label] += 1
        details[(label, found[label])] += 1
        masters[label][design.master[name]] += 1
    return holds, chain_of, classes, details, masters, (mixed, untimed), clocks


def scan_hops(design, clocks, holds):
    """Scan hops by class: (hops, hops with a hold buffer, hold buffers on them)."""
    table = defaultdict(lambda: [0, 0, 0])
    for inst, kind in design.kind.items():
        if kind != "flop" or "SI" not in design.pins[inst]:
            continue
        net = design.pins[inst]["SI"]
        buffers = 0
        driver = design.driver.get(net)
        while driver and driver[0] == "inst" and driver[1] in holds:
            buffers += 1
            driver = design.driver.get(design.pins[driver[1]]["A"])
        if not driver or driver[0] != "inst" or design.kind[driver[1]] != "flop":
            continue
        same = clocks.get(driver[1], (None,))[0] == clocks.get(inst, (None,))[0]
        row = table["scan_same" if same else "scan_between"]
        row[0] += 1
        row[1] += buffers > 0
        row[2] += buffers
    return table


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(design, label, holds, chain_of, classes, details, masters, counts, clocks):
    mixed, untimed = counts
    total = len(holds)
    names = dict(CLASSES)
    lines = [f"Hold buffers of {label} by path class", ""]
    lines.append(f"{'class':<42} {'buffers':>8} {'share':>7}")
    for key, title in CLASSES:
        lines.append(f"{title:<42} {classes[key]:8d} {100.0 * classes[key] / total:6.1f}%")
    lines.append(f"{'total':<42} {total:8d} {100.0:6.1f}%")
    lines.append("")
    lines.append(f"{len(set(chain_of.values()))} chains. {mixed} buffers are classed by precedence "
                 f"among endpoints of equal slack, {untimed} by precedence alone (no endpoint timed).")
    lines.append("")
    lines.append(f"{'class':<32} {'detail':<36} {'buffers':>8}")
    for (key, detail), count in sorted(details.items(), key=lambda item: (PRECEDENCE.index(item[0][0]), -item[1])):
        lines.append(f"{names[key][:32]:<32} {detail:<36} {count:8d}")
    lines.append("")
    lines.append(f"{'class':<32} buffer cells")
    for key, _ in CLASSES:
        if masters[key]:
            cells = ", ".join(f"{count} {master}" for master, count in masters[key].most_common())
            lines.append(f"{names[key][:32]:<32} {cells}")
    lines.append("")
    hops = scan_hops(design, clocks, holds)
    lines.append(f"{'scan hops':<32} {'hops':>7} {'buffered':>9} {'buffers':>8} {'per hop':>8}")
    for key in ("scan_same", "scan_between"):
        count, buffered, buffers = hops[key]
        lines.append(f"{names[key][:32]:<32} {count:7d} {buffered:9d} {buffers:8d} "
                     f"{buffers / count if count else 0.0:8.2f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the class of path that they serve.")
    parser.add_argument("nets", help="connectivity written by hold_classes.tcl")
    parser.add_argument("--label", default="the layout", help="name of the layout in the title")
    arguments = parser.parse_args()
    try:
        design = read_nets(arguments.nets)
        print(report(design, arguments.label, *classify(design)))
    except (Unreadable, OSError) as error:
        print(f"hold_classes: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
