#!/usr/bin/env python3
# ============================================================================
# clock_cells.py  Cells on the clock nets of a DEF
# ============================================================================

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

from check_cell_lists import LEAST_CLOCK_DRIVE, LIBRARY, SEQUENTIAL, CheckError, drive


# ----------------------------------------------------------------------------
# Kit cells and macros
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, threshold, sequential, gate, kind, inputs, outputs, clocks):
        self.threshold = threshold
        self.sequential = sequential
        self.gate = gate
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs
        self.clocks = clocks


def liberty_cells(platform):
    files = sorted(path for path in (platform / "lib" / "NLDM").iterdir() if LIBRARY.match(path.name))
    if len(files) != 15:
        raise CheckError(f"expected 15 slow Liberty files, found {len(files)}")
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        threshold = LIBRARY.match(path.name).group(2)
        parts = re.split(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            pins = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            inputs, outputs, clocks, functions = set(), set(), set(), []
            for pin, pin_body in zip(pins[1::2], pins[2::2]):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.add(pin)
                    if re.search(r"\bclock\s*:\s*true", pin_body) or re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
                        clocks.add(pin)
                elif direction.group(1) == "output":
                    outputs.add(pin)
                    functions += re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            kind = None
            if len(inputs) == 1 and len(functions) == 1:
                (only,) = inputs
                function = functions[0].replace(" ", "").strip("()")
                kind = "buffer" if function == only else "inverter" if function in (f"!{only}", f"{only}'") else None
            gate = bool(re.search(r"\bclock_gating_integrated_cell\b", body))
            cells[name] = Cell(threshold, bool(SEQUENTIAL.search(body)), gate, kind, inputs, outputs, clocks)
    return cells


def lef_macros(paths):
    """{macro: (inputs, outputs)} of the block's macros."""
    macros = {}
    for path in paths:
        text = path.read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, flags=re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                (inputs if direction and direction.group(1) == "INPUT" else outputs).add(pin)
            macros[name] = (inputs, outputs)
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Instances {name: master} and nets {name: [(instance or 'PIN', pin)]}."""
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not components or not nets:
        raise CheckError(f"{path} has no COMPONENTS or NETS section")
    instances = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), flags=re.M))
    connections = {}
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        body = entry.split("+", 1)[0]
        connections[head.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return {name.replace("\\", ""): master for name, master in instances.items()}, connections


def clock_ports(sdc):
    ports = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", sdc.read_text())
    if not ports:
        raise CheckError(f"{sdc} creates no clock on a port")
    return ports


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

def walk(instances, connections, cells, macros, ports):
    """Each clock net below the ports, and each instance on one with the pin it is reached by."""
    nets_of = collections.defaultdict(list)
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance != "PIN":
                nets_of[instance].append((net, pin))
    start = [net for net, pins in connections.items() if any(p == ("PIN", port) for p in pins for port in ports)]
    if len(start) != len(ports):
        raise CheckError(f"found {len(start)} nets on the clock ports {' '.join(ports)}")

    reached = {}
    clock_nets = set()
    pending = list(start)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in connections[net]:
            if instance == "PIN":
                continue
            master = instances.get(instance)
            if master is None:
                raise CheckError(f"net {net} names unknown instance {instance}")
            if master in macros:
                inputs, outputs = macros[master]
                if pin in inputs:
                    reached.setdefault(instance, ("sink", master, pin))
                continue
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f"{instance} is a {master}, found in neither the kit nor the macros")
            if pin not in cell.inputs:
                continue
            if cell.sequential and not (cell.gate and pin in cell.clocks):
                reached.setdefault(instance, ("sink" if pin in cell.clocks else "data", master, pin))
                continue
            reached.setdefault(instance, ("tree", master, pin))
            for net_out, pin_out in nets_of[instance]:
                if pin_out in cell.outputs:
                    pending.append(net_out)
    return clock_nets, reached


def barred(master, cells):
    cell = cells.get(master)
    if cell is None:
        return None
    if cell.threshold == "SLVT":
        return "SLVT"
    if cell.kind and drive(master) < LEAST_CLOCK_DRIVE:
        return f"{cell.kind} below drive {LEAST_CLOCK_DRIVE:g}"
    return None


def main():
    parser = argparse.ArgumentParser(description="List the cells on every clock net of a DEF.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--macro-lef", type=Path, action="append", required=True)
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    try:
        cells = liberty_cells(arguments.platform)
        macros = lef_macros(arguments.macro_lef)
        instances, connections = read_def(arguments.def_file)
        ports = clock_ports(arguments.sdc)
        clock_nets, reached = walk(instances, connections, cells, macros, ports)
    except (CheckError, OSError) as error:
        print(f"CLOCK CELLS FAIL: {error}")
        return 1

    counts = collections.Counter((role, master) for role, master, _ in reached.values())
    faults = sorted((instance, master, reason) for instance, (_, master, _) in reached.items()
                    for reason in [barred(master, cells)] if reason)
    lines = [f"clock cells: {arguments.def_file}, clocks {' '.join(ports)}",
             f"  {len(clock_nets)} clock nets, {len(reached)} instances on them",
             f"  {'role':<6} {'cell':<28} {'count':>6}  barred"]
    for (role, master), count in sorted(counts.items()):
        lines.append(f"  {role:<6} {master:<28} {count:>6}  {barred(master, cells) or '-'}")
    for instance, master, reason in faults[:50]:
        lines.append(f"  barred: {instance} ({master}, {reason})")
    tree = sum(count for (role, _), count in counts.items() if role == "tree")
    if tree == 0:
        lines.append("CLOCK CELLS FAIL: no buffer, inverter or gate found on the clock nets")
    elif faults:
        lines.append(f"CLOCK CELLS FAIL: {len(faults)} barred cells on the clock nets")
    else:
        lines.append(f"CLOCK CELLS PASS: {tree} tree cells and "
                     f"{len(reached) - tree} sinks on {len(clock_nets)} clock nets, none barred")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")
    return 0 if tree and not faults else 1


if __name__ == "__main__":
    sys.exit(main())
