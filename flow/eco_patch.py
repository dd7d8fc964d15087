#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of reverse_bits for the routed block
# ============================================================================

"""Derive the reverse_bits patch from the released layout's netlist.

Per stream, the pending and active reverse_bits flops get copies of the
fan-in cones of pending_lsb_first and lsb_first, with the substituted
inputs (their own outputs, and buf_data[2] for buf_data[0]) carried
through every gate that depends on them. The window's entry select moves
from lsb_first to lsb_first xor reverse_bits. The output is a Tcl edit
list for flow/eco_reverse.tcl and a table of the patch's cells.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("SDFH", "DFF", "ICG", "DHL", "DLL", "fakeram")
SELECT_REGISTERS = ("lsb_first$", "lsb_select[", "msb_select[")


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        cells[name] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def odb_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_repeater(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


def find_cell(cells, prefix):
    found = [name for name in cells if name.startswith(prefix)]
    if len(found) != 1:
        fail(f"{len(found)} cells match {prefix}")
    return found[0]


# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

def copy_cone(netlist, root_net, substitute, tag, edits, added):
    """Copy the gates between root_net and the substituted nets.

    Returns the net of the copy that stands for root_net. Gates that do not
    depend on a substituted net are shared.
    """
    cells, drivers, _ = netlist
    depends = {}

    def dependent(net):
        if net in substitute:
            return True
        if net in depends:
            return depends[net]
        depends[net] = False
        driver = drivers.get(net)
        if driver is None:
            return False
        master, pins = cells[driver[0]]
        if is_sequential(master):
            return False
        depends[net] = any(dependent(value) for pin, value in pins.items() if pin not in OUTPUT_PINS)
        return depends[net]

    copies = {}

    def copy(net):
        if net in substitute:
            return substitute[net]
        if not dependent(net):
            return ("net", net)
        if net in copies:
            return copies[net]
        name, out_pin = drivers[net]
        master, pins = cells[name]
        inputs = {pin: copy(value) for pin, value in pins.items() if pin not in OUTPUT_PINS and value}
        new_cell = f"eco_{tag}_{len(added)}"
        new_net = f"{new_cell}_{out_pin.lower()}"
        copies[net] = ("new", new_net)
        added.append((new_cell, master, name))
        edits.append(("cell", new_cell, master, name))
        for pin, ref in inputs.items():
            edits.append(("connect", new_cell, pin, ref))
        edits.append(("connect", new_cell, out_pin, ("new", new_net)))
        return ("new", new_net)

    if not dependent(root_net):
        fail(f"{root_net} does not depend on the substituted nets")
    return copy(root_net)


# ----------------------------------------------------------------------------
# Entry select loads
# ----------------------------------------------------------------------------

def select_loads(netlist, flop):
    """Loads of a flop's output tree, sorted into code select and window.

    Returns (window pins on true-polarity nets, on inverted nets). A buffer
    or inverter whose whole fan-out is window logic moves as one pin.
    """
    cells, drivers, loads = netlist
    memo = {}

    def reaches(net, depth=0):
        # register kinds fed by a net through logic: 'select', 'window'
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_sequential(master):
                if pin in ("SI", "SE", "CLK"):
                    found.add("scan")
                elif any(key in name for key in SELECT_REGISTERS):
                    found.add("select")
                else:
                    found.add("window")
                continue
            for out_pin, value in pins.items():
                if out_pin in OUTPUT_PINS:
                    found |= reaches(value, depth + 1)
        memo[net] = found
        return found

    true_pins, inverted_pins = [], []

    def walk(net, inverted):
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_sequential(master):
                continue
            out_net = next(value for out_pin, value in pins.items() if out_pin in OUTPUT_PINS)
            kinds = reaches(out_net) - {"scan"}
            if kinds == {"window"}:
                (inverted_pins if inverted else true_pins).append((name, pin))
            elif is_repeater(master) and "window" in kinds:
                walk(out_net, inverted ^ master.startswith("INV"))
            elif "window" in kinds:
                fail(f"{name} feeds both the code select and the window")
    # the flop drives QN, the inverse of the register
    walk(cells[flop][1]["QN"], True)
    if not true_pins and not inverted_pins:
        fail(f"no window load found behind {flop}")
    return true_pins, inverted_pins


# ----------------------------------------------------------------------------
# Patch of one stream
# ----------------------------------------------------------------------------

def stream_patch(netlist, synth_names, stream, edits, table):
    cells, drivers, loads = netlist
    unit = f"\\u_decoder.g_extractor[{stream}].u_extractor."
    active = find_cell(cells, unit + "lsb_first$")
    pending = find_cell(cells, unit + "pending_lsb_first$")
    new_active = find_cell(synth_names, unit + "reverse_bits$")
    new_pending = find_cell(synth_names, unit + "pending_reverse_bits$")
    read_data = f"\\g_stream[{stream}].u_buffer.read_data["
    bit0 = find_cell(cells, read_data + "0]$")
    bit2 = find_cell(cells, read_data + "2]$")

    def qn(name):
        return cells[name][1]["QN"]

    added = []
    new_active_q = f"eco_rev{stream}_active_qn"
    new_pending_q = f"eco_rev{stream}_pending_qn"

    # pending: loads buf_data[2] where pending_lsb_first loads buf_data[0]
    pending_d = copy_cone(netlist, cells[pending][1]["D"],
                          {qn(pending): ("new", new_pending_q), qn(bit0): ("net", qn(bit2))},
                          f"rev{stream}_pending", edits, added)

    # active: loads the pending flop at a job's start
    active_d = copy_cone(netlist, cells[active][1]["D"],
                         {qn(active): ("new", new_active_q), qn(pending): ("new", new_pending_q)},
                         f"rev{stream}_active", edits, added)

    for new_name, sibling, d_ref, q_net in ((new_pending, pending, pending_d, new_pending_q),
                                            (new_active, active, active_d, new_active_q)):
        master, pins = cells[sibling]
        edits.append(("flop", odb_name(new_name), master, sibling))
        edits.append(("connect", odb_name(new_name), "D", d_ref))
        edits.append(("connect", odb_name(new_name), "QN", ("new", q_net)))
        edits.append(("connect", odb_name(new_name), "SE", ("net", pins["SE"])))
        edits.append(("clock", odb_name(new_name), sibling))
        added.append((odb_name(new_name), master, sibling))

    # entry select: lsb_first xor reverse_bits, from the two QN outputs
    true_pins, inverted_pins = select_loads(netlist, active)
    if true_pins:
        xor = f"eco_rev{stream}_select"
        edits.append(("cell", xor, "XOR2x2_ASAP7_75t_R", active))
        edits.append(("connect", xor, "A", ("net", qn(active))))
        edits.append(("connect", xor, "B", ("new", new_active_q)))
        edits.append(("connect", xor, "Y", ("new", xor + "_y")))
        added.append((xor, "XOR2x2_ASAP7_75t_R", active))
        for name, pin in true_pins:
            edits.append(("move", name, pin, ("new", xor + "_y")))
    if inverted_pins:
        xnor = f"eco_rev{stream}_select_n"
        edits.append(("cell", xnor, "XNOR2x2_ASAP7_75t_R", active))
        edits.append(("connect", xnor, "A", ("net", qn(active))))
        edits.append(("connect", xnor, "B", ("new", new_active_q)))
        edits.append(("connect", xnor, "Y", ("new", xnor + "_y")))
        added.append((xnor, "XNOR2x2_ASAP7_75t_R", active))
        for name, pin in inverted_pins:
            edits.append(("move", name, pin, ("new", xnor + "_y")))

    table.append((stream, added, len(true_pins) + len(inverted_pins)))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_ref(ref):
    kind, net = ref
    return f"{{{kind} {{{odb_name(net)}}}}}" if kind == "net" else f"{{new {net}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the released layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--streams", type=int, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    synth_cells = read_netlist(args.synth)[0]
    edits, table = [], []
    for stream in range(args.streams):
        stream_patch(netlist, synth_cells, stream, edits, table)

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/eco_patch.py from {args.netlist}. Do not edit.\n")
        for edit in edits:
            kind = edit[0]
            if kind in ("cell", "flop"):
                out.write(f"eco_{kind} {{{edit[1]}}} {edit[2]} {{{odb_name(edit[3])}}}\n")
            elif kind == "clock":
                out.write(f"eco_clock {{{edit[1]}}} {{{odb_name(edit[2])}}}\n")
            else:
                out.write(f"eco_{kind} {{{odb_name(edit[1])}}} {edit[2]} {tcl_ref(edit[3])}\n")

    with open(args.table, "w") as out:
        out.write(f"# Generated by flow/eco_patch.py from {args.netlist}\n")
        out.write(f"{'stream':<8}{'cell':<72} {'master':<24} copy of or beside\n")
        for stream, added, moved in table:
            for name, master, origin in added:
                out.write(f"{stream:<8}{name:<72} {master:<24} {odb_name(origin)}\n")
            out.write(f"{stream:<8}{'(entry select pins moved)':<72} {moved}\n")
    print(f"eco_patch: {sum(len(added) for _, added, _ in table)} cells, "
          f"{sum(moved for _, _, moved in table)} select pins moved, {len(edits)} edits")


if __name__ == "__main__":
    main()
