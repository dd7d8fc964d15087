#!/usr/bin/env python3
# =============================================================================
# four_state.py  Control outputs known after reset, four-state run
# =============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

from sim_files import (ROOT, CheckError, cell_models, macro_models, need_file, netlist_from_def,
                       port_width, rtl_files, rtl_models, rtl_parameter, run_logged, write_list)

BENCH = ROOT / "tests/four_state/four_state_tb.sv"
TOP = "four_state_top"
CONTROL_OUTPUTS = ["s_axis_tready", "s_axis_room", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                   "m_axis_tdest", "sb_idle", "sb_done", "sb_error", "scan_out"]


def sources(args, out_dir):
    if args.netlist:
        netlist = need_file(args.netlist)
        streams = port_width(netlist, "s_axis_room")
        chains = port_width(netlist, "scan_out")
        files = cell_models(out_dir / "cells") + macro_models() + [netlist]
    else:
        streams = rtl_parameter("STREAMS")
        chains = rtl_parameter("SCAN_CHAINS")
        files = rtl_models() + rtl_files()
    top = out_dir / "top.sv"
    top.write_text(f"module {TOP};\n"
                   f"  four_state_tb #(.STREAMS({streams}), .SCAN_CHAINS({chains})) bench ();\n"
                   f"endmodule\n")
    return files + [need_file(BENCH), top], streams, chains


def judge(log_text, status):
    """Unknown outputs and faults found in the bench's report."""
    faults = []
    unknown = []
    seen = {}
    for line in log_text.splitlines():
        match = re.match(r"OUTPUT (\w+) (.*)", line)
        if match:
            seen[match.group(1)] = match.group(2)
            if not match.group(2).startswith("known at all"):
                unknown.append(line)
        elif line.startswith("JOB FAIL"):
            faults.append(line)
    missing = [name for name in CONTROL_OUTPUTS if name not in seen]
    if len(missing) == len(CONTROL_OUTPUTS):
        faults.append("the bench reported on no output")
    elif missing:
        faults.append(f"no report for {', '.join(missing)}")
    verdicts = re.findall(r"^FOUR-STATE (PASS|FAIL)$", log_text, flags=re.M)
    if verdicts != ["PASS"] and verdicts != ["FAIL"]:
        faults.append(f"bench verdict lines: {verdicts or 'none'}")
    if status is None:
        faults.append("simulation timed out")
    elif status != 0 and verdicts == ["PASS"]:
        faults.append(f"simulator exit {status} after a passing bench")
    elif status != 0 and not unknown:
        faults.append(f"simulator exit {status}")
    return unknown, faults


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    parser.add_argument("--dir", type=Path, required=True, help="scratch folder")
    parser.add_argument("--netlist", type=Path, help="flat gate-level netlist; the RTL without it")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF; the netlist is written from it")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line that runs DIR/files.f with top " + TOP)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    args.dir = ROOT / args.dir
    design = f"netlist {args.netlist}" if args.netlist else "RTL of design.json"
    if args.def_file:
        design = f"netlist of {args.def_file}"
    print(f"design    {design}")
    try:
        args.dir.mkdir(parents=True, exist_ok=True)
        if args.def_file and args.netlist:
            raise CheckError("give a netlist or a DEF, not both")
        if args.def_file:
            args.netlist = netlist_from_def(args.def_file, args.dir / "netlist.v", args.dir / "netlist.log",
                                            args.openroad)
        files, streams, chains = sources(args, args.dir.resolve())
        file_list = write_list(args.dir / "files.f", files)
        print(f"read      {len(files)} source files, list {file_list}")
        print(f"build     STREAMS = {streams}, SCAN_CHAINS = {chains}")
        log = args.dir / "sim.log"
        started = time.monotonic()
        status = run_logged(args.simulate, log, args.timeout)
        print(f"run       {time.monotonic() - started:.1f} s, exit {status}, log {log}")
        unknown, faults = judge(log.read_text(errors="replace"), status)
    except (CheckError, OSError) as error:
        print(f"ERROR     {error}")
        print("FAIL      four-state check did not run")
        return 1

    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(("resets low", "OUTPUT", "JOB FAIL")):
            print(f"  {line}")
    for fault in faults:
        print(f"ERROR     {fault}")
    print(f"unknown   {len(unknown)} control outputs unknown after reset, limit 0")
    passed = not unknown and not faults
    print(f"{'PASS' if passed else 'FAIL'}      four-state reset check on {design}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
