#!/usr/bin/env python3
# ============================================================================
# rc_runs.py  RC correlation paths of two layouts compared
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_correlation  # noqa: E402


class Unparsed(Exception):
    pass


def compared(directory, count):
    """{(start, end): figures} of every reported setup path, ranked by estimate slack."""
    estimate = rc_correlation.parse_paths(directory / "paths_estimate.rpt")
    extracted = rc_correlation.parse_paths(directory / "paths_extracted.rpt")
    if len(estimate) != len(extracted):
        raise Unparsed(f"{directory}: {len(estimate)} estimated paths against {len(extracted)} extracted")
    pairs = []
    for index, (before, after) in enumerate(zip(estimate, extracted)):
        if before is None or before["group"] in rc_correlation.SKIPPED_GROUPS:
            continue
        if after is None or (before["start"], before["end"]) != (after["start"], after["end"]):
            raise Unparsed(f"{directory}: path {index + 1} differs between the two reports")
        pairs.append((before, after, index))
    pairs.sort(key=lambda pair: pair[0]["slack"])
    if count and len(pairs) < count:
        raise Unparsed(f"{directory}: only {len(pairs)} setup paths, {count} wanted")
    figures = {}
    for rank, (before, after, index) in enumerate(pairs, 1):
        estimated = rc_correlation.path_delay(before)
        actual = rc_correlation.path_delay(after)
        figures[(before["start"], before["end"])] = {
            "rank": rank, "index": index, "slack": before["slack"], "latency": before["latency"],
            "estimate": estimated, "extracted": actual, "error": 100.0 * (estimated - actual) / actual,
        }
    return figures


def read_selection(directory):
    return (directory / "selection.txt").read_text().splitlines()


def outside(figures, count, limit):
    return {key for key, value in figures.items() if value["rank"] <= count and abs(value["error"]) > limit}


# ----------------------------------------------------------------------------
# Paths to time on both layouts
# ----------------------------------------------------------------------------

def command_select(arguments):
    """Outside paths of either run, and the path that the other run took to each of their endpoints."""
    runs = [arguments.base, arguments.this]
    figures = [compared(directory, arguments.paths) for directory in runs]
    selections = [read_selection(directory) for directory in runs]
    keys = outside(figures[0], arguments.paths, arguments.limit) | outside(figures[1], arguments.paths, arguments.limit)
    endpoints = {end for start, end in keys}
    lines = []
    for run, selection in enumerate(selections):
        by_key = {(key[0], key[1]): figures[run][key]["index"] for key in figures[run]}
        for key, index in sorted(by_key.items(), key=lambda item: item[1]):
            if key in keys or key[1] in endpoints:
                line = selection[index]
                if line not in lines:
                    lines.append(line)
    arguments.out.write_text("".join(line + "\n" for line in lines))
    print(f"rc_runs.py: {len(keys)} paths outside {arguments.limit}% in either run, "
          f"{len(lines)} paths to time in {arguments.out}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def short(name):
    return name.replace("u_output_core.", "").replace("u_decoder.u_engine.", "").replace("$_DFFE_PP_", "") \
        .replace("$_DFF_P_", "").replace("$_SDFF_PP0_", "")


def cell(value):
    if value is None:
        return f"{'-':>5} {'-':>6} {'-':>6} {'-':>6} {'-':>6}"
    return (f"{value['rank']:>5} {value['slack']:>6.1f} {value['estimate']:>6.1f} "
            f"{value['extracted']:>6.1f} {value['error']:>+6.2f}")


def command_compare(arguments):
    base = compared(arguments.base, arguments.paths)
    this = compared(arguments.this, arguments.paths)
    base_cross = compared(arguments.base_cross, 0)
    this_cross = compared(arguments.this_cross, 0)
    base_out = outside(base, arguments.paths, arguments.limit)
    this_out = outside(this, arguments.paths, arguments.limit)
    print(f"base  {arguments.base}: {len(base_out)} of {arguments.paths} outside {arguments.limit}%")
    print(f"this  {arguments.this}: {len(this_out)} of {arguments.paths} outside {arguments.limit}%")
    print(f"cross {arguments.base_cross}, {arguments.this_cross}: the same paths timed on each layout")

    print()
    print("Paths outside the limit in either run (rank among the compared paths by estimate slack, "
          "estimate slack, estimated and extracted data path delay, error; ps and %)")
    print()
    print(f"{'':<62} {'check, base':^32} {'check, this':^32}")
    print(f"{'path':<62} {'rank':>5} {'slack':>6} {'est':>6} {'extr':>6} {'err':>6} "
          f"{'rank':>5} {'slack':>6} {'est':>6} {'extr':>6} {'err':>6}  why it changed")
    keys = sorted(base_out | this_out, key=lambda key: base.get(key, this.get(key))["error"])
    moved = {"selection": 0, "estimate": 0, "extracted": 0, "none": 0}
    for key in keys:
        before = base.get(key)
        after = this.get(key)
        reason = []
        if key in base_out and key not in this_out:
            if after is None:
                taken = [other for other in this if other[1] == key[1]]
                crossed = this_cross.get(key)
                text = "not the worst path to its end"
                if taken:
                    text += f" (this run takes {short(taken[0][0])}, {this[taken[0]]['error']:+.2f}%)"
                if crossed:
                    text += f"; timed on this layout {crossed['error']:+.2f}%, launch latency " \
                            f"{crossed['latency'] - base_cross[key]['latency']:+.2f} ps"
                reason.append(text)
                moved["selection"] += 1
            elif after["rank"] > arguments.paths:
                reason.append(f"slack {after['slack'] - before['slack']:+.1f} ps, rank {after['rank']} past "
                              f"{arguments.paths}")
                moved["selection"] += 1
            else:
                reason.append(f"estimate {after['estimate'] - before['estimate']:+.2f} ps, extracted "
                              f"{after['extracted'] - before['extracted']:+.2f} ps")
                side = "estimate" if abs(after["estimate"] - before["estimate"]) >= \
                    abs(after["extracted"] - before["extracted"]) else "extracted"
                moved[side] += 1
        elif key in this_out and key not in base_out:
            reason.append("new outside")
        else:
            moved["none"] += 1
        label = f"{short(key[0])} -> {short(key[1])}"
        print(f"{label[:62]:<62} {cell(before)} {cell(after)}  {'; '.join(reason)}")

    print()
    print("Left the count through path selection: "
          f"{moved['selection']}; through the estimate: {moved['estimate']}; through the extraction: "
          f"{moved['extracted']}; outside in both: {moved['none']}")
    common = [key for key in base_cross if key in this_cross]
    if not common:
        raise Unparsed("no path timed on both layouts")
    largest_estimate = max(abs(this_cross[key]["estimate"] - base_cross[key]["estimate"]) for key in common)
    largest_extracted = max(abs(this_cross[key]["extracted"] - base_cross[key]["extracted"]) for key in common)
    still = sum(1 for key in base_out if key in this_cross and abs(this_cross[key]["error"]) > arguments.limit)
    print(f"Timed on both layouts, {len(common)} paths: largest change {largest_estimate:.2f} ps estimated, "
          f"{largest_extracted:.2f} ps extracted; {still} of the base's {len(base_out)} outside paths "
          f"still read over {arguments.limit}% on this layout")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the RC correlation paths of two layouts.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("select", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--base", type=Path, required=True, help="check-rc folder of the earlier layout")
        command.add_argument("--this", type=Path, required=True, help="check-rc folder of this layout")
        command.add_argument("--paths", type=int, default=1000)
        command.add_argument("--limit", type=float, default=5.0)
        if name == "select":
            command.add_argument("--out", type=Path, required=True)
        else:
            command.add_argument("--base-cross", type=Path, required=True,
                                 help="the selection timed on the earlier layout")
            command.add_argument("--this-cross", type=Path, required=True,
                                 help="the selection timed on this layout")
    arguments = parser.parse_args()
    try:
        if arguments.command == "select":
            command_select(arguments)
            return 0
        return command_compare(arguments)
    except (Unparsed, rc_correlation.Unparsed, OSError, ValueError, KeyError) as error:
        print(f"rc_runs.py: {error}")
        print("rc_runs.py FAIL (cannot run)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
