#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Gate-level shift test of every scan chain
# ============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "kiviuq_lzwd"
PERIOD_NS = 10
RANDOM_BITS = 256

# Inputs held in shift mode. Every other input is driven low.
HELD = {
    "core_rst_n": "1'b1",
    "fab_rst_n": "1'b1",
    "scan_en": "1'b1",
    "scan_mode": "1'b1",
}


def fail(message):
    print(f"scan_shift: {message}, not run")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        fail(f"{path} has no chain list heading")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed chain list line: {line}")
        chains.append({"index": int(fields[0]), "clock": fields[1], "length": int(fields[2]),
                       "first": fields[3], "last": fields[4]})
    if not chains:
        fail(f"{path} lists no chain")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        fail(f"{path} does not list chains 0 to {len(chains) - 1} in order")
    return chains


def read_ports(netlist):
    text = netlist.read_text()
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not header:
        fail(f"{netlist} holds no module {TOP}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def cell_wrappers(netlist, cell_files):
    """Modules of other thresholds that instantiate the RVT model."""
    rvt = {}
    for path in cell_files:
        for name, body in re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b(.*?)\bendmodule",
                                     Path(path).read_text(), re.S | re.M):
            ports = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                ports += [(direction, name.strip()) for name in names.split(",")]
            rvt[name] = ports
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s+\S+\s*\(", netlist.read_text(), re.M))
    text = []
    for name in sorted(used):
        base = re.sub(r"_(L|SL)$", "_R", name)
        if base not in rvt:
            fail(f"no cell model for {name} ({base})")
        ports = rvt[base]
        text.append(f"module {name} ({', '.join(port for _, port in ports)});")
        text += [f"  {direction} {port};" for direction, port in ports]
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        text.append(f"  {base} model ({connections});")
        text.append("endmodule\n")
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def patterns(chains, seed):
    """Walking one, walking zero, then random bits, per chain."""
    longest = max(chain["length"] for chain in chains)
    generator = random.Random(seed)
    result = []
    for _ in chains:
        bits = [1] + [0] * longest + [0] + [1] * longest
        bits += [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
        result.append(bits)
    return result


def testbench(ports, chains, cycles):
    connections = []
    for direction, width, name in ports:
        if name in ("core_clk", "fab_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = HELD.get(name, "'0")
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    half = PERIOD_NS // 2
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};

  logic              core_clk = 1'b0;
  logic              fab_clk  = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer            out_file;

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  // scan_in changes and scan_out is read 2 ns after each rising edge
  initial begin
    $readmemb("stimulus.mem", stimulus);
    out_file = $fopen("scan_out.txt", "w");
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      #{half} core_clk = 1'b1;
      fab_clk = 1'b1;
      #2 $fwrite(out_file, "%b\\n", scan_out);
      scan_in = cycle < CYCLES ? stimulus[cycle] : '0;
      #{half - 2} core_clk = 1'b0;
      fab_clk = 1'b0;
    end
    $fclose(out_file);
    $display("scan_shift_tb: %0d cycles done", CYCLES);
    $finish;
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(args, work, sources):
    file_list = (work / "files.f").resolve()
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    command = shlex.split(args.simulator.format(files=file_list, top="scan_shift_tb", threads=args.threads))
    log = work / "simulation.log"
    with log.open("w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except FileNotFoundError:
            fail(f"cannot start {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"the simulation passed its limit of {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"the simulator exited {result.returncode}, see {log}")
    if "cycles done" not in log.read_text():
        fail(f"the testbench did not finish, see {log}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(chains, stimulus, samples, cycles):
    if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples):
        fail(f"scan_out.txt holds {len(samples)} samples, {cycles} expected")
    passed = failed = 0
    for chain, bits in zip(chains, stimulus):
        index, length = chain["index"], chain["length"]
        parity = length % 2
        column = len(chains) - 1 - index
        mismatches = []
        for cycle in range(length, cycles + 1):
            shifted = cycle - length
            expected = str((bits[shifted] if shifted < len(bits) else 0) ^ parity)
            got = samples[cycle - 1][column]
            if got != expected:
                mismatches.append((cycle, expected, got))
        compared = cycles + 1 - length
        line = f"chain {index:2d}  {chain['clock']:<8s} {length:4d} flops  parity {parity}  "
        if mismatches:
            cycle, expected, got = mismatches[0]
            print(line + f"FAIL  {len(mismatches)} of {compared} bits wrong, first at cycle "
                  f"{cycle} (expected {expected}, got {got})")
            failed += 1
        else:
            print(line + f"pass  {compared} bits")
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--cells", nargs="+", required=True, help="RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True, help="folder for the testbench and results")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {threads}")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    for path in [netlist, Path(args.chains), *map(Path, args.cells), *map(Path, args.models)]:
        if not path.is_file():
            fail(f"missing input {path}")
    start = time.monotonic()

    chains = read_chains(args.chains)
    ports = read_ports(netlist)
    widths = {name: width for _, width, name in ports}
    if widths.get("scan_in") != f"[{len(chains) - 1}:0]":
        fail(f"scan_in is {widths.get('scan_in')} wide, the chain list has {len(chains)} chains")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in ("scan_out.txt", "simulation.log"):
        (work / old).unlink(missing_ok=True)
    stimulus = patterns(chains, args.seed)
    cycles = max(chain["length"] for chain in chains) + len(stimulus[0])
    words = []
    for cycle in range(cycles):
        words.append("".join(str(bits[cycle]) if cycle < len(bits) else "0"
                             for bits in reversed(stimulus)))
    (work / "stimulus.mem").write_text("\n".join(words) + "\n")
    (work / "cells_by_threshold.v").write_text(cell_wrappers(netlist, args.cells))
    (work / "scan_shift_tb.sv").write_text(testbench(ports, chains, cycles))

    sources = [*args.cells, *args.models, work / "cells_by_threshold.v", netlist,
               work / "scan_shift_tb.sv"]
    simulate(args, work, sources)
    samples = (work / "scan_out.txt").read_text().split()
    passed, failed = compare(chains, stimulus, samples, cycles)
    print(f"{passed} passed, {failed} failed ({cycles} cycles at {PERIOD_NS} ns, "
          f"{time.monotonic() - start:.0f} s)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
