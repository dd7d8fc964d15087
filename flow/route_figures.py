#!/usr/bin/env python3
# ============================================================================
# route_figures.py  Overflow and router violations from the flow logs
# ============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--eco", type=pathlib.Path,
                        help="an ECO's folder: its rounds' router figures replace the flow's")
    args = parser.parse_args()

    rows = []

    # An ECO's rounds route incrementally. Their detailed route's violations
    # by iteration come from each round's log and the violations left from
    # its report.
    if args.eco:
        for round_name in ("patch", "repair"):
            report = args.reports / f"eco_route_drc_{round_name}.rpt"
            log = args.eco / f"{round_name}.log"
            if not report.exists() or not log.exists():
                sys.exit(f"route_figures.py: {report} or {log} is missing")
            violations = len(re.findall(r"violation type", report.read_text(errors="replace")))
            rows.append((f"eco_{round_name}_router_violations", str(violations)))
            iterations = re.findall(r"Number of violations = (\d+)", log.read_text(errors="replace"))
            if not iterations:
                sys.exit(f"route_figures.py: no iteration count in {log}")
            rows.append((f"eco_{round_name}_violations_by_iteration", " ".join(iterations)))
        args.stage = "eco"

    # Global route: the congestion report of the stage's last global route.
    # The router writes one only where edges overflow, so a report older
    # than the stage's input database is stale and means none.
    if args.stage in ("grt", "route", "final"):
        log = args.logs / "5_1_grt.log"
        start = args.results / "4_cts.odb"
        if not log.exists() or not start.exists():
            sys.exit(f"route_figures.py: {log} or {start} is missing")
        report = args.reports / "congestion_post_recover_power.rpt"
        edges = overflow = 0
        if report.exists() and report.stat().st_mtime >= start.stat().st_mtime:
            for capacity, usage in re.findall(r"capacity:(\d+)\s+usage:(\d+)", report.read_text()):
                if int(usage) > int(capacity):
                    edges += 1
                    overflow += int(usage) - int(capacity)
        rows.append(("grt_overflow_edges", str(edges)))
        rows.append(("grt_overflow_tracks", str(overflow)))

    # Detailed route: violations left in the router's last report
    if args.stage in ("route", "final"):
        report = args.reports / "5_route_drc.rpt"
        log = args.logs / "5_2_route.log"
        if not report.exists() or not log.exists():
            sys.exit(f"route_figures.py: {report} or {log} is missing")
        violations = len(re.findall(r"violation type", report.read_text(errors="replace")))
        rows.append(("router_violations", str(violations)))
        iterations = re.findall(r"Number of violations = (\d+)", log.read_text(errors="replace"))
        if not iterations:
            sys.exit(f"route_figures.py: no iteration count in {log}")
        rows.append(("router_violations_by_iteration", " ".join(iterations)))

    print("Routing figures")
    print()
    if not rows:
        print(f"{'none before global route':26}")
    for name, value in rows:
        print(f"{name:34} {value}")


if __name__ == "__main__":
    main()
