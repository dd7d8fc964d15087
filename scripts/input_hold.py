#!/usr/bin/env python3
# ============================================================================
# input_hold.py  Input groups' hold slack by stage against sign-off
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = [
    ("s_axis", r"^s_axis_"),
    ("m_axis", r"^m_axis_tready$"),
    ("sideband", r"^sb_enable$"),
    ("scan_core", r"^scan_in\[(\d|1\d|20)\]$"),
    ("scan_fab", r"^scan_in\[(2[1-9]|3\d)\]$"),
]


def read_session(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        found[fields[0]] = float(fields[1])
    missing = [name for name, _ in GROUPS if name not in found]
    if missing:
        raise ValueError(f"{path}: no figure for {', '.join(missing)}")
    return found


def read_signoff(path):
    """Worst hold slack from each input group in sign-off's table, in ps."""
    found = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) < 7 or row[0] != "slack" or row[1] != "min" or row[2] != "hold":
                continue
            start = row[6]
            for name, pattern in GROUPS:
                if re.match(pattern, start):
                    value = float(row[4]) * 1000.0
                    found[name] = min(value, found.get(name, value))
    if not found:
        raise ValueError(f"{path}: no hold row starts at an input")
    return found


def main():
    parser = argparse.ArgumentParser(description="Input groups' fast-corner hold slack by stage.")
    parser.add_argument("--stage", nargs=3, action="append", metavar=("NAME", "FLOW_FILE", "ALONE_FILE"),
                        required=True, help="a stage's figures with its own SDC and with the constraints alone")
    parser.add_argument("--signoff", type=Path, help="sign-off's sta.tsv of func mode at FF")
    parser.add_argument("--label", required=True)
    options = parser.parse_args()
    try:
        stages = [(name, read_session(Path(flow)), read_session(Path(alone))) for name, flow, alone in options.stage]
        signoff = read_signoff(options.signoff) if options.signoff else None
    except (OSError, ValueError) as error:
        print(f"input hold FAIL: {error}")
        return 1

    print(f"Worst fast-corner hold slack from each input group, ps ({options.label})")
    print("Each stage is timed with the SDC that the flow wrote for it and with the")
    print("project's constraints read alone, func mode.")
    print()
    header = f"{'group':<10}" + "".join(f" {name + ' own':>10} {name + ' alone':>11}" for name, _, _ in stages)
    if signoff:
        header += f" {'sign-off':>9}"
    print(header)
    for group, _ in GROUPS:
        line = f"{group:<10}" + "".join(f" {flow[group]:>+10.1f} {alone[group]:>+11.1f}" for _, flow, alone in stages)
        if signoff:
            line += f" {signoff[group]:>+9.1f}" if group in signoff else f" {'-':>9}"
        print(line)
    if signoff and any(group not in signoff for group, _ in GROUPS):
        print()
        print("sign-off: - where its worst hold path to every endpoint of the group starts elsewhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
