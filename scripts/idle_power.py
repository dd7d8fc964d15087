#!/usr/bin/env python3
# =============================================================================
# idle_power.py  Standard-cell power, idle against sustained workload
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from sim_files import (ROOT, CheckError, cell_models, design, macro_models, need_file,
                       netlist_from_def, run_logged, write_list)

BENCH = ROOT / "tb/kiviuq_lzwd_tb.sv"
WINDOW = ROOT / "tests/power/activity_window.sv"
SCOPE = "kiviuq_lzwd_tb/dut"
RUNS = ("workload", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_ANNOTATED = 95.0


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(args, run):
    vcd = args.dir / f"{run}.vcd"
    log = args.dir / f"{run}.log"
    vcd.unlink(missing_ok=True)
    started = time.monotonic()
    status = run_logged(f"{args.simulate} +test={run} +activity_vcd={vcd} +period_ns={args.period_ns}",
                        log, args.timeout)
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if status is None:
        raise CheckError(f"{run} run timed out after {args.timeout} s, log {log}")
    if status != 0:
        raise CheckError(f"{run} run: simulator exit {status}, log {log}")
    if "BENCH FAIL" in text or "ACTIVITY FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"{run} run: the testbench did not pass, log {log}")
    start = re.findall(r"^ACTIVITY start ([\d.]+) ns$", text, re.M)
    end = re.findall(r"^ACTIVITY end ([\d.]+) ns$", text, re.M)
    if len(start) != 1 or len(end) != 1:
        raise CheckError(f"{run} run: window lines not found once each, log {log}")
    figure = re.findall(r"^FIGURE (\S+) ([\d.]+)$", text, re.M)
    return {"vcd": vcd, "log": log, "start": float(start[0]), "end": float(end[0]),
            "seconds": seconds, "figure": figure}


def trim_vcd(path, end_ns):
    """Cut a VCD after end_ns and close it with that time; returns the count of $var lines.

    The tail after the window is short, so it is found by reading back from
    the end of the file.
    """
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    var_count = 0
    header = []
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"$var"):
                var_count += 1
            elif len(header) < 64:
                header.append(line)
            if b"$enddefinitions" in line:
                break
    match = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns|us)", b"".join(header))
    if not match:
        raise CheckError(f"{path}: no timescale")
    end_ticks = int(round(end_ns / (int(match.group(1)) * units[match.group(2).decode()])))

    size = path.stat().st_size
    block = 1 << 22
    position = size
    cut = size
    last_kept = -1
    with open(path, "rb") as handle:
        while position > 0:
            start = max(0, position - block)
            base = max(0, start - 1)
            handle.seek(base)
            chunk = handle.read(position - base + 32)
            earlier = False
            for match in reversed(list(re.finditer(rb"(?m)^#(\d+)$", chunk))):
                offset = base + match.start()
                if offset < start or offset >= position:
                    continue
                if int(match.group(1)) > end_ticks:
                    cut = offset
                else:
                    last_kept = int(match.group(1))
                    earlier = True
                    break
            if earlier:
                break
            position = start
    if last_kept < 0:
        raise CheckError(f"{path}: no time stamp before the end of the window")
    with open(path, "r+b") as handle:
        handle.truncate(cut)
        handle.seek(cut)
        if last_kept < end_ticks:
            handle.write(b"#%d\n" % end_ticks)
    return var_count


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def corner_libs(args):
    libs = []
    for slow in args.slow_libs.split():
        name = Path(slow).name
        if re.search(r"_(TT|FF)_", name):
            raise CheckError(f"{slow} is not a slow-corner Liberty file")
        if "_SS_" not in name:
            libs.append(need_file(slow))
            continue
        libs.append(need_file(Path(slow).with_name(name.replace("_SS_", f"_{args.corner}_"))))
    if not libs:
        raise CheckError("no Liberty files given")
    return libs


def power_script(args, libs, runs):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lef_dir = flow_home / "platforms/asap7/lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [lef_dir / f"{name}.lef" for name in design()["macros"]]

    lines = [f"read_lef {need_file(lef)}" for lef in lefs]
    lines += [f"read_liberty {lib}" for lib in libs]
    if args.def_file:
        lines.append(f"read_def {need_file(args.def_file)}")
    else:
        lines += [f"read_verilog {args.netlist_path}", f"link_design {design()['top']}"]
    lines.append(f"set ::env(SIGNOFF_MODE) {args.mode}")
    lines.append(f"read_sdc {need_file(args.sdc)}")
    if args.spef:
        lines.append(f"read_spef {need_file(args.spef)}")
    elif args.def_file:
        lines.append(f"source {need_file(args.layer_rc)}")
        lines.append("estimate_parasitics -placement")
    for run in RUNS:
        lines += [f"puts \"POWER RUN {run}\"",
                  f"read_vcd -scope {SCOPE} {runs[run]['vcd']}",
                  "report_activity_annotation",
                  "report_power -digits 6"]
    lines.append("puts \"POWER DONE\"")
    script = args.dir / "power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def parse_power(text):
    results = {}
    for section in re.split(r"^POWER RUN ", text, flags=re.M)[1:]:
        run = section.split()[0]
        groups = {}
        for group in GROUPS:
            match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section, re.M)
            if not match:
                raise CheckError(f"{run}: no {group} row in report_power")
            groups[group] = [float(value) for value in match.groups()]
        annotated = re.search(r"^vcd\s+(\d+)", section, re.M)
        missing = re.search(r"^unannotated\s+(\d+)", section, re.M)
        if not annotated or not missing:
            raise CheckError(f"{run}: no activity annotation report")
        pins = int(annotated.group(1)) + int(missing.group(1))
        results[run] = {"groups": groups, "annotated": int(annotated.group(1)), "pins": pins}
    if sorted(results) != sorted(RUNS):
        raise CheckError(f"power reports found for {sorted(results)}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload")
    parser.add_argument("--dir", type=Path, required=True, help="scratch folder")
    parser.add_argument("--netlist", type=Path, help="flat netlist, when no DEF is given")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF; the netlist is written from it")
    parser.add_argument("--spef", type=Path, help="extracted parasitics of the DEF")
    parser.add_argument("--corner", default="TT", help="kit corner of the Liberty files (TT, SS, FF)")
    parser.add_argument("--slow-libs", required=True, help="the flow's slow-corner Liberty list")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/kiviuq_lzwd.sdc")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--layer-rc", type=Path, default=ROOT / "flow/layer_rc.tcl")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line that runs DIR/files.f with tops kiviuq_lzwd_tb activity_window")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of workload power, percent")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--keep-vcd", action="store_true")
    args = parser.parse_args()

    args.dir = ROOT / args.dir
    try:
        args.dir.mkdir(parents=True, exist_ok=True)
        if args.spef and not args.def_file:
            raise CheckError("a SPEF needs the DEF that it was extracted from")
        if args.def_file:
            print(f"DEF        {args.def_file}")
            args.netlist_path = netlist_from_def(args.def_file, args.dir / "netlist.v",
                                                 args.dir / "netlist.log", args.openroad)
        elif args.netlist:
            args.netlist_path = need_file(args.netlist)
        else:
            raise CheckError("give --netlist or --def")
        print(f"netlist    {args.netlist_path}")
        if args.spef:
            parasitics = f"SPEF {args.spef}"
        elif args.def_file:
            parasitics = "estimated from placement with the flow's layer RC (no SPEF)"
        else:
            parasitics = "none: pin and port loads only (no DEF, no SPEF)"
        print(f"wires      {parasitics}")
        libs = corner_libs(args)
        print(f"corner     {args.corner}, {len(libs)} Liberty files (macros by their single view)")
        print(f"mode       {args.mode}, {args.sdc}")

        files = cell_models(args.dir / "cells") + macro_models() + [args.netlist_path, need_file(BENCH),
                                                                     need_file(WINDOW)]
        write_list(args.dir / "files.f", files)

        runs = {}
        for run in RUNS:
            runs[run] = simulate(args, run)
            window = runs[run]["end"] - runs[run]["start"]
            print(f"run {run:<8} {runs[run]['seconds']:.0f} s, window {runs[run]['start']:.3f} to "
                  f"{runs[run]['end']:.3f} ns ({window:.1f} ns, {window / args.period_ns:.0f} core cycles)"
                  + "".join(f", {name} {value}" for name, value in runs[run]["figure"]))
            runs[run]["vars"] = trim_vcd(runs[run]["vcd"], runs[run]["end"])
        if runs["workload"]["vars"] != runs["idle"]["vars"]:
            raise CheckError("the two activity files declare different nets")

        script = power_script(args, libs, runs)
        log = args.dir / "power.log"
        started = time.monotonic()
        with open(log, "w") as handle:
            status = subprocess.run([args.openroad, "-no_init", "-exit", str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        text = log.read_text(errors="replace")
        if status != 0 or "POWER DONE" not in text:
            raise CheckError(f"power analysis exit {status}, log {log}")
        print(f"power      {time.monotonic() - started:.0f} s, log {log}")
        results = parse_power(text)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"ERROR      {error}")
        print("FAIL       idle power not measured")
        return 1
    finally:
        if not args.keep_vcd:
            for run in RUNS:
                (args.dir / f"{run}.vcd").unlink(missing_ok=True)

    cells = {}
    faults = []
    for run in RUNS:
        groups = results[run]["groups"]
        cells[run] = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
        rest = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        if abs(cells[run] - rest) > 1e-5 * max(groups["Total"][3], 1e-9) + 2e-6:
            faults.append(f"{run}: groups add to {cells[run]:.6e} W, total less macros {rest:.6e} W")
        share = 100.0 * results[run]["annotated"] / max(results[run]["pins"], 1)
        print(f"{run:<8}   standard cells {1e3 * cells[run]:.4f} mW "
              f"(sequential {1e3 * groups['Sequential'][3]:.4f}, combinational "
              f"{1e3 * groups['Combinational'][3]:.4f}, clock {1e3 * groups['Clock'][3]:.4f}), "
              f"macros {1e3 * groups['Macro'][3]:.4f} mW left out, "
              f"activity on {share:.1f}% of {results[run]['pins']} pins")
        if share < MIN_ANNOTATED:
            faults.append(f"{run}: activity on {share:.1f}% of the pins, below {MIN_ANNOTATED:.0f}%")
    for fault in faults:
        print(f"ERROR      {fault}")
    if faults or cells["workload"] <= 0.0:
        print("FAIL       idle power not measured")
        return 1

    ratio = 100.0 * cells["idle"] / cells["workload"]
    print(f"idle share {ratio:.2f}% of workload standard-cell power, limit {args.limit:.2f}%")
    passed = ratio <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}       idle power {ratio:.2f}% against at most {args.limit:.2f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
