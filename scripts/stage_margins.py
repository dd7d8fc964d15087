#!/usr/bin/env python3
# ============================================================================
# stage_margins.py  Setup slack of each stage against its guard band
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = [("synthesis", "SYNTH_GUARD_PS"), ("place", "PLACE_GUARD_PS"),
          ("cts", "CTS_GUARD_PS"), ("grt", "GRT_GUARD_PS")]
NUMBER = r"-?\d+(?:\.\d+)?"


class Unreadable(Exception):
    pass


def read_guard_bands(path):
    bands = {}
    for line in path.read_text().splitlines():
        match = re.match(rf"^\s*(?:export\s+)?(\w+_GUARD_PS)\s*[:?]?=\s*({NUMBER})\s*$", line)
        if match:
            bands[match.group(1)] = float(match.group(2))
    return bands


def stage_fields(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        fields[parts[0]] = parts[1]
    if "worst_slack_ps" not in fields:
        raise Unreadable(f"{path}: no worst_slack_ps")
    return fields


def stage_slack(path):
    return float(stage_fields(path)["worst_slack_ps"])


def synthesis_slack(path):
    """Layout estimate of the synthesized netlist, whose constraints already hold the band."""
    fields = stage_fields(path)
    if fields.get("stage") != "synthesis":
        raise Unreadable(f"{path}: not the synthesis stage's slack file")
    if "unbuffered_worst_slack_ps" not in fields:
        raise Unreadable(f"{path}: no unbuffered_worst_slack_ps")
    print(f"synthesis: {fields.get('timing', 'timing not named')}; "
          f"the path report before buffering reads {float(fields['unbuffered_worst_slack_ps']):.1f} ps")
    return float(fields["worst_slack_ps"])


def signoff_slack(path):
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures:
        raise Unreadable(f"{path}: no setup_slack_ns among the figures")
    return 1000.0 * float(figures["setup_slack_ns"])


def main():
    parser = argparse.ArgumentParser(description="Hold each stage's setup slack to its guard band.")
    parser.add_argument("--margins", type=Path, default=Path("flow/margins.mk"))
    parser.add_argument("--synthesis", type=Path, required=True, help="synthesis stage slack file")
    parser.add_argument("--place", type=Path, required=True, help="slack file of the placed database")
    parser.add_argument("--cts", type=Path, required=True, help="slack file of the clock-tree database")
    parser.add_argument("--grt", type=Path, required=True, help="slack file of the global-route database")
    parser.add_argument("--signoff", type=Path, help="sign-off report.json")
    arguments = parser.parse_args()

    print(f"read {arguments.margins}")
    bands = read_guard_bands(arguments.margins)
    readers = {"synthesis": synthesis_slack, "place": stage_slack, "cts": stage_slack, "grt": stage_slack}

    rows = []
    for stage, key in STAGES:
        source = getattr(arguments, stage)
        print(f"read {source}")
        try:
            if key not in bands:
                raise Unreadable(f"{arguments.margins}: no {key}")
            slack = readers[stage](source)
        except (Unreadable, OSError, ValueError) as error:
            print(f"stage_margins.py: {error}")
            rows.append((stage, bands.get(key), None, None, "FAIL"))
            continue
        # Synthesis adds its band to the setup uncertainty, so its slack is
        # already the margin left. The layout stages are timed without it.
        within = stage == "synthesis"
        left = slack if within else slack - bands[key]
        rows.append((stage, bands[key], slack, left, "PASS" if left >= 0 else "FAIL"))

    if arguments.signoff:
        print(f"read {arguments.signoff}")
        try:
            slack = signoff_slack(arguments.signoff)
            rows.append(("sign-off", 0.0, slack, slack, "PASS" if slack >= 0 else "FAIL"))
        except (Unreadable, OSError, ValueError) as error:
            print(f"stage_margins.py: {error}")
            rows.append(("sign-off", 0.0, None, None, "FAIL"))
    else:
        print("sign-off: no report given, not checked")

    print()
    print("Worst setup slack at the slow corner against each stage's guard band (ps)")
    print()
    print(f"{'stage':<10} {'guard':>7} {'slack':>9} {'band in timing':>15} {'left':>9}  result")
    for stage, band, slack, left, result in rows:
        band_text = "-" if band is None else f"{band:.0f}"
        slack_text = "missing" if slack is None else f"{slack:.1f}"
        left_text = "-" if left is None else f"{left:.1f}"
        within = "yes" if stage == "synthesis" else "no"
        print(f"{stage:<10} {band_text:>7} {slack_text:>9} {within:>15} {left_text:>9}  {result}")
    print()
    print("limit: slack at least the guard band at every stage, at least 0 at sign-off")
    passed = all(row[4] == "PASS" for row in rows)
    print("stage margins " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
