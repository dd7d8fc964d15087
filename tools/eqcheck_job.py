#!/usr/bin/env python3
# =============================================================================
# eqcheck_job.py  Inputs and job file for an eqcheck run
# =============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

# Cells that the layout adds and that carry no function
PHYSICAL_CELLS = ["TAPCELL_*", "FILLER*", "DECAP*"]


def strip_output(text, port):
    """The netlist with the output port turned into a wire, for a reference without it."""
    head = re.search(r"\bmodule\s+kiviuq_lzwd\s*\((.*?)\);", text, flags=re.S)
    if not head:
        raise SystemExit("eqcheck_job: no module kiviuq_lzwd in the netlist")
    names = [name.strip() for name in head.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"eqcheck_job: the netlist has no port {port}")
    ports = ", ".join(name for name in names if name != port)
    text = text[:head.start(1)] + ports + text[head.end(1):]
    declaration = re.compile(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;")
    if not declaration.search(text):
        raise SystemExit(f"eqcheck_job: no output declaration of {port}")
    return declaration.sub(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)


def main():
    parser = argparse.ArgumentParser(description="Prepare an eqcheck run of a netlist against the RTL reference.")
    parser.add_argument("--dir", type=Path, required=True, help="work folder, on no symbolic link")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, help="folder of the synthesis stages, as hints")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--without", action="append", default=[], help="output port that the netlist's scan rewired")
    parser.add_argument("--layout", action="store_true", help="the netlist comes from the layout")
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    work = arguments.dir
    if work.resolve() != work.absolute():
        raise SystemExit(f"eqcheck_job: {work} lies on a symbolic link; give its real path")
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("report.json", "eqcheck.log", "trace.vcd"):
        (work / stale).unlink(missing_ok=True)

    text = arguments.netlist.read_text()
    for port in arguments.without:
        text = strip_output(text, port)
    (inputs / "net.v").write_text(text)

    hints = []
    if arguments.stages:
        if not arguments.stages.is_dir():
            raise SystemExit(f"eqcheck_job: no stages folder {arguments.stages}")
        shutil.copytree(arguments.stages, inputs / "stages")
        hints = ["in/stages"]

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'kiviuq_lzwd'",
        "verilog_design2_top: 'kiviuq_lzwd'",
        f"liberty_files: {quoted(arguments.libs)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: ['core_clk', 'fab_clk']",
        "control_rule: off",
        "constants: {scan_en: 0, scan_mode: 0}",
        f"hints: {quoted(hints)}",
        "threads: 4",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'trace.vcd'",
    ]
    if arguments.layout:
        lines.append(f"ignored_cells: {quoted(PHYSICAL_CELLS)}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
