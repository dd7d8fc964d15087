#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py  Global-route estimates against extraction
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Recovery and removal checks are no setup paths
SKIPPED_GROUPS = {"asynchronous", "unconstrained"}

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(.*)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^\s*Delay\s+Time\s+Description$")

# Every description that a point line of a setup report may carry
DESCRIPTIONS = re.compile(r"^(?:[\^v] \S+ \(\S+\)|clock \S+ \((?:rise|fall) edge\)"
                          r"|clock network delay \((?:ideal|propagated)\)|[\^v] input external delay"
                          r"|output external delay|clock uncertainty|clock reconvergence pessimism"
                          r"|library (?:setup|recovery) time|clock gating setup time|max_delay"
                          r"|time borrowed from endpoint)$")


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

def parse_paths(path):
    """One entry a report_checks call, in order; None where it found no path."""
    entries = []
    entry = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.strip() == "":
            continue
        if line.strip() == "No paths found.":
            entries.append(None)
            entry = None
            continue
        if line.startswith("Startpoint: "):
            entry = {"start": line.split()[1], "edge": 0.0, "latency": 0.0, "input_delay": 0.0,
                     "arrival": None, "slack": None, "group": None, "where": where}
            entries.append(entry)
            section = "head"
            continue
        if entry is None:
            raise Unparsed(f"{where}: text outside a path: {line.strip()}")
        if line.startswith("Endpoint: "):
            entry["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            entry["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            if line.split()[2] != "max":
                raise Unparsed(f"{where}: not a setup path: {line.strip()}")
        elif re.match(r"^\s+\(.*\)$", line) or HEADER.match(line) or re.match(r"^-+$", line):
            if HEADER.match(line):
                section = "arrival"
        elif TOTAL.match(line):
            value, label = TOTAL.match(line).groups()
            if label == "data arrival time" and section == "arrival":
                entry["arrival"] = float(value)
                section = "required"
            elif label.startswith("slack"):
                entry["slack"] = float(value)
                section = "done"
        elif POINT.match(line) and section in ("arrival", "required") \
                and DESCRIPTIONS.match(POINT.match(line).group(3)):
            delay, time, text = POINT.match(line).groups()
            if section == "arrival":
                if re.match(r"clock \S+ \((rise|fall) edge\)$", text):
                    entry["edge"] = float(time)
                elif text.startswith("clock network delay"):
                    entry["latency"] = float(delay)
                elif text.endswith("input external delay"):
                    if delay is None:
                        raise Unparsed(f"{where}: input delay without its own column: {line.strip()}")
                    entry["input_delay"] = float(delay)
        else:
            raise Unparsed(f"{where}: unparsed line: {line.strip()}")
    for entry in entries:
        if entry is not None and None in (entry["arrival"], entry["slack"], entry["group"], entry.get("end")):
            raise Unparsed(f"{entry['where']}: path without arrival, slack, group or endpoint")
    return entries


def path_delay(entry):
    """Data path delay from the launching clock pin or input, in ps."""
    return entry["arrival"] - entry["edge"] - entry["latency"] - entry["input_delay"]


# ----------------------------------------------------------------------------
# Net loads
# ----------------------------------------------------------------------------

def read_loads(path):
    loads = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.rsplit(" ", 1)
        try:
            loads[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
    if not loads:
        raise Unparsed(f"{path}: no nets")
    return loads


# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# Classes of the compared paths by start and end (first match wins), for the
# table of nets by class. Nets under NET_FLOOR_FF of extracted wire are left
# out of it, as their percentages are noise.
PATH_CLASSES = [
    ("stack to packer", r"^u_output_core\.g_stack\[\d+\]\.", r"^u_output_core\.u_packer\."),
    ("engine to stacks", r"^u_decoder\.", r"^u_output_core\.g_stack\[\d+\]\."),
    ("dictionary loop", r"^u_decoder\.u_engine\.", r"^u_decoder\.u_engine\."),
    ("other", r"", r""),
]
NET_FLOOR_FF = 2.0


def read_selection_nets(path):
    """[(start, [nets])] in selection order."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            raise Unparsed(f"{path}:{number}: empty line")
        entries.append((fields[0], fields[1:]))
    return entries


def class_of(start, end):
    for title, start_pattern, end_pattern in PATH_CLASSES:
        if re.match(start_pattern, start) and re.match(end_pattern, end):
            return title
    return "other"


def class_table(errors, delay_limit, selection_nets, loads_estimate, loads_extracted):
    print()
    print(f"Compared paths by class, with the nets that they drive (nets of {NET_FLOOR_FF:.0f} fF and more)")
    print()
    print(f"{'class':<17} {'paths':>5} {'outside':>7} {'nets':>5} {'estimate pF':>11} {'extracted pF':>12} "
          f"{'error %':>8} {'net mean %':>10}")
    for title, _, _ in PATH_CLASSES:
        members = [error for error in errors if class_of(error[3]["start"], error[3]["end"]) == title]
        nets = set()
        for error in members:
            start, names = selection_nets[error[3]["index"]]
            if start != error[3]["start"] and start.rsplit("/", 1)[0] != error[3]["start"]:
                raise Unparsed(f"selection nets out of order at {start}")
            nets.update(name for name in names if loads_extracted.get(name, 0.0) >= NET_FLOOR_FF)
        missing = [name for name in nets if name not in loads_estimate]
        if missing:
            raise Unparsed(f"net {missing[0]} of a compared path has no estimate")
        outside = sum(1 for error in members if abs(error[0]) > delay_limit)
        if not nets:
            print(f"{title:<17} {len(members):>5} {outside:>7} {0:>5}")
            continue
        total_estimate = sum(loads_estimate[name] for name in nets)
        total_extracted = sum(loads_extracted[name] for name in nets)
        residuals = [100.0 * (loads_estimate[name] - loads_extracted[name]) / loads_extracted[name]
                     for name in nets]
        print(f"{title:<17} {len(members):>5} {outside:>7} {len(nets):>5} {total_estimate / 1000:>11.3f} "
              f"{total_extracted / 1000:>12.3f} {100.0 * (total_estimate - total_extracted) / total_extracted:>8.2f} "
              f"{statistics.mean(residuals):>10.2f}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(directory, count, delay_limit, cap_limit):
    for side in ("estimate", "extracted"):
        for line in (directory / f"inputs_{side}.txt").read_text().splitlines():
            print(f"{side:<10} {line}")
    estimate_file = directory / "paths_estimate.rpt"
    extracted_file = directory / "paths_extracted.rpt"
    print(f"read {estimate_file}, {extracted_file}")
    estimate = parse_paths(estimate_file)
    extracted = parse_paths(extracted_file)
    if len(estimate) != len(extracted):
        raise Unparsed(f"{len(estimate)} estimated paths against {len(extracted)} extracted")

    pairs = []
    for index, (before, after) in enumerate(zip(estimate, extracted), 1):
        if before is None:
            raise Unparsed(f"{estimate_file}: selected path {index} not found again on the estimate side")
        if before["group"] in SKIPPED_GROUPS:
            continue
        if after is None:
            raise Unparsed(f"{before['where']}: path {before['start']} to {before['end']} not found after extraction")
        if (before["start"], before["end"]) != (after["start"], after["end"]):
            raise Unparsed(f"{before['where']}: path order differs between the two reports")
        before["index"] = index - 1
        pairs.append((before, after))
    pairs.sort(key=lambda pair: pair[0]["slack"])
    if len(pairs) < count:
        raise Unparsed(f"only {len(pairs)} setup paths reported, {count} wanted")
    pairs = pairs[:count]

    errors = []
    for before, after in pairs:
        estimated = path_delay(before)
        actual = path_delay(after)
        if actual <= 0:
            raise Unparsed(f"{after['where']}: extracted delay {actual} ps")
        errors.append((100.0 * (estimated - actual) / actual, estimated, actual, before))
    outside = [error for error in errors if abs(error[0]) > delay_limit]
    latencies = [100.0 * (before["latency"] - after["latency"]) / after["latency"]
                 for before, after in pairs if after["latency"] > 0]
    worst = max(errors, key=lambda error: abs(error[0]))
    magnitudes = [abs(error[0]) for error in errors]
    signed = [error[0] for error in errors]

    print()
    print(f"Worst {count} setup paths at the slow corner, by global-route slack "
          f"({pairs[0][0]['slack']:.1f} to {pairs[-1][0]['slack']:.1f} ps)")
    print()
    print(f"{'figure':<34} {'value':>10}")
    print(f"{'mean error (%)':<34} {statistics.mean(signed):>10.2f}")
    print(f"{'median |error| (%)':<34} {statistics.median(magnitudes):>10.2f}")
    print(f"{'worst |error| (%)':<34} {abs(worst[0]):>10.2f}")
    print(f"{'paths outside the limit':<34} {len(outside):>10d}")
    print(f"{'limit (%)':<34} {delay_limit:>10.2f}")
    if latencies:
        print(f"{'launch clock latency, mean (%)':<34} {statistics.mean(latencies):>10.2f}")
    print()
    print("Largest errors (data path delay from the launching clock pin or input, ps)")
    print()
    print(f"{'error %':>8} {'estimate':>9} {'extracted':>9}  path")
    for error, estimated, actual, entry in sorted(errors, key=lambda e: -abs(e[0]))[:10]:
        print(f"{error:>8.2f} {estimated:>9.1f} {actual:>9.1f}  {entry['start']} -> {entry['end']}")

    print()
    print(f"read {directory / 'nets_estimate.txt'}, {directory / 'nets_extracted.txt'}")
    loads_estimate = read_loads(directory / "nets_estimate.txt")
    loads_extracted = read_loads(directory / "nets_extracted.txt")
    if set(loads_estimate) != set(loads_extracted):
        raise Unparsed("the two net lists differ")
    missing = [net for net in loads_estimate if loads_estimate[net] > 0 and loads_extracted[net] == 0]
    # Ideal clock nets get no estimate, so with ideal clocks the totals differ
    # by the clock wiring, and the figure below tells how much.
    unestimated = [net for net in loads_extracted if loads_extracted[net] > 0 and loads_estimate[net] == 0]
    unestimated_load = sum(loads_extracted[net] for net in unestimated)
    total_estimate = sum(loads_estimate.values())
    total_extracted = sum(loads_extracted.values())
    cap_error = 100.0 * (total_estimate - total_extracted) / total_extracted
    print()
    print(f"Wire capacitance of all {len(loads_estimate)} nets (pins excluded, as in SPEF)")
    print()
    print(f"{'figure':<34} {'value':>10}")
    print(f"{'global-route estimate (pF)':<34} {total_estimate / 1000:>10.3f}")
    print(f"{'extracted (pF)':<34} {total_extracted / 1000:>10.3f}")
    print(f"{'error (%)':<34} {cap_error:>10.2f}")
    print(f"{'limit (%)':<34} {cap_limit:>10.2f}")
    print(f"{'estimated nets not extracted':<34} {len(missing):>10d}")
    print(f"{'extracted nets not estimated':<34} {len(unestimated):>10d}")
    print(f"{'  their extracted load (pF)':<34} {unestimated_load / 1000:>10.3f}")

    selection_nets = read_selection_nets(directory / "selection_nets.txt")
    if len(selection_nets) != len(estimate):
        raise Unparsed(f"{len(selection_nets)} paths in selection_nets.txt against {len(estimate)} reported")
    class_table(errors, delay_limit, selection_nets, loads_estimate, loads_extracted)

    passed = not outside and abs(cap_error) <= cap_limit and not missing
    print()
    print(f"path delay within {delay_limit}%: {'PASS' if not outside else 'FAIL'} "
          f"({len(outside)} of {count} outside, worst {abs(worst[0]):.2f}%)")
    print(f"total net capacitance within {cap_limit}%: {'PASS' if abs(cap_error) <= cap_limit else 'FAIL'} "
          f"({cap_error:+.2f}%)")
    if missing:
        print(f"extraction covers every estimated net: FAIL ({len(missing)} left out, first {missing[0]})")
    print("RC correlation " + ("PASS" if passed else "FAIL"))
    return passed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare global-route estimates with extraction.")
    parser.add_argument("directory", type=Path, help="output folder of both sides of rc_correlation.tcl")
    parser.add_argument("--paths", type=int, default=1000)
    parser.add_argument("--delay-limit", type=float, default=5.0, help="per path, in percent")
    parser.add_argument("--cap-limit", type=float, default=8.0, help="total net capacitance, in percent")
    arguments = parser.parse_args()

    try:
        return 0 if compare(arguments.directory, arguments.paths, arguments.delay_limit, arguments.cap_limit) else 1
    except (Unparsed, OSError, ValueError, KeyError) as error:
        print(f"rc_correlation.py: {error}")
        print("RC correlation FAIL (cannot run)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
