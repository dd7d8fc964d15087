#!/usr/bin/env python3
# ============================================================================
# stream_runs.py  Testbench runs at several stream counts
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

# Table rows of each throughput run: label, the bench's FIGURE name, or
# ("busy", phase) for the figure over the phase's cycles in which four or
# more streams hold work, and the goal in bytes per core cycle.
GOALS = {
    "workload": (("workload",       "bytes_per_cycle",             1.0),
                 ("workload, 4+",   ("busy", "workload"),          1.0),
                 ("fillload",       "fillload_bytes_per_cycle",    1.0),
                 ("fillload, 4+",   ("busy", "fillload"),          1.0)),
    "spread":   (("spread",         "bytes_per_cycle",             1.0),
                 ("spread, 4+",     ("busy", "workload"),          1.0),
                 ("spread fill",    "fillload_bytes_per_cycle",    1.0),
                 ("spread fill, 4+", ("busy", "fillload"),         1.0)),
    "four":     (("four",           "four_stream_bytes_per_cycle", 1.0),),
    "lone":     (("lone",           "lone_bytes_per_cycle",        0.25),),
    "longstring": (("longstring",     "longstring_bytes_per_cycle",  1.0),
                   ("longstring, 4+", ("busy", "longstring"),        1.0)),
}

# Runs of the bench under another name, with their case folder
ALIASES = {"spread": ("workload", "spread")}

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
BUSY = re.compile(r"^(\w+), 4 or more streams holding work: (\d+) bytes in (\d+) of (\d+) core cycles, "
                  r"share (\S+), (\S+) bytes per core cycle$")
RATE_FAIL = re.compile(r"^BENCH FAIL \S+: (.* bytes per core cycle, below .*|\d+ failures)$")


def judge(log_text, exit_code, streams, run):
    """Verdict, reason and figures of one run's log."""
    lines = [line.strip() for line in log_text.splitlines() if line.strip()]
    figures = {}
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            try:
                figures[match.group(1)] = float(match.group(2))
            except (AttributeError, ValueError):
                return "FAIL", "unparsed line: %s" % line, figures
        elif "streams holding work:" in line:
            match = BUSY.match(line)
            try:
                share, rate = float(match.group(5)), float(match.group(6))
                busy_bytes, busy_cycles = int(match.group(2)), int(match.group(3))
            except (AttributeError, ValueError):
                return "FAIL", "unparsed line: %s" % line, figures
            # The rate must be the line's own count of bytes over cycles
            if busy_cycles <= 0 or abs(busy_bytes / busy_cycles - rate) > 0.0005 \
                    or abs(busy_cycles / int(match.group(4)) - share) > 0.0005:
                return "FAIL", "inconsistent line: %s" % line, figures
            figures[("busy", match.group(1))] = rate
            figures[("share", match.group(1))] = share

    if "streams %d" % streams not in lines:
        return "FAIL", "bench did not report %d streams" % streams, figures
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return "FAIL", failures[0], figures
    if exit_code != 0:
        return "FAIL", "simulator exit %d" % exit_code, figures
    if not lines or lines[-1] != "BENCH PASS":
        return "FAIL", "last line is not BENCH PASS", figures

    for _, name, goal in GOALS.get(run, ()):
        what = "%s over its cycles with 4 or more streams holding work" % name[1] \
            if isinstance(name, tuple) else name
        if name not in figures:
            return "FAIL", "no figure for %s" % what, figures
        if goal is not None and figures[name] < goal:
            return "FAIL", "%s %.3f below %.2f" % (what, figures[name], goal), figures
    return "PASS", "", figures


def main(argv):
    parser = argparse.ArgumentParser(description="Run the testbench at several stream counts.")
    parser.add_argument("--dir", required=True, help="folder of the file lists, cases and logs")
    parser.add_argument("--counts", required=True, help="stream counts, space separated")
    parser.add_argument("--runs", required=True, help="bench runs, space separated")
    parser.add_argument("--period-ns", required=True, help="core clock period")
    parser.add_argument("--simulate", required=True, help="simulator command, {files} for the list")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--lists", default="streams",
                        help="file lists are LISTS_<count>.f in --dir")
    parser.add_argument("--probe", action="store_true",
                        help="the bench is a faulty copy: pass only where every 4+ row fails on its figure")
    args = parser.parse_args(argv[1:])

    log_dir = os.path.join(args.dir, "logs")
    os.makedirs(log_dir, exist_ok=True)

    rows = []
    busy_rows = []
    verdicts = []
    for streams in [int(count) for count in args.counts.split()]:
        files = os.path.join(args.dir, "%s_%d.f" % (args.lists, streams))
        for run in args.runs.split():
            test, folder = ALIASES.get(run, (run, "cases"))
            cases = os.path.join(args.dir, "%s_%d" % (folder, streams)) + "/"
            log = os.path.join(log_dir, "%s_%d_%s.log" % (args.lists, streams, run))
            command = (shlex.split(args.simulate.format(files=files))
                       + ["+test=%s" % test, "+cases=%s" % cases, "+period_ns=%s" % args.period_ns])
            start = time.monotonic()
            with open(log, "w") as handle:
                try:
                    exit_code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                               timeout=600).returncode
                except subprocess.TimeoutExpired:
                    exit_code = None
            seconds = time.monotonic() - start
            with open(log) as handle:
                text = handle.read()
            if exit_code is None:
                verdict, reason, figures = "FAIL", "time-out after 600 s", {}
            else:
                verdict, reason, figures = judge(text, exit_code, streams, run)

            verdicts.append(verdict)

            # A run that failed on throughput alone keeps each figure's own verdict
            rate_only = reason.startswith("BENCH FAIL") and all(
                RATE_FAIL.match(line.strip()) for line in text.splitlines()
                if line.startswith("BENCH FAIL"))
            for label, name, goal in GOALS.get(run, ((run, None, None),)):
                figure = "%.3f" % figures[name] if name in figures else "-"
                if isinstance(name, tuple) and ("share", name[1]) in figures:
                    figure += " (%.3f)" % figures[("share", name[1])]
                row_verdict = verdict
                if rate_only and name in figures:
                    row_verdict = "PASS" if goal is None or figures[name] >= goal else "FAIL"
                row_reason = ""
                if row_verdict == "FAIL":
                    row_reason = reason
                    if rate_only and name in figures:
                        row_reason = "%.3f below %.2f" % (figures[name], goal)
                rows.append((streams, label, row_verdict, figure, "%.0f" % seconds, row_reason))
                # A probe counts a row only where the figure and the bench's own check fail
                if isinstance(name, tuple):
                    check = "%s over its cycles with 4 or more streams holding work decodes" % name[1]
                    below = name in figures and figures[name] < goal and check in text
                    busy_rows.append((streams, label, row_verdict, below))
            print("%d streams %-13s %s %s" % (streams, run, verdict, reason), flush=True)

    widths = (7, 15, 7, 14, 5)
    header = ("streams", "run", "verdict", "bytes/cycle", "s", "reason")
    with open(args.summary, "w") as handle:
        handle.write("Testbench runs by stream count, core clock %s ns\n" % args.period_ns)
        handle.write("Rows marked 4+ count only the core cycles in which four or more streams\n"
                     "hold work; their share of the window stands in brackets.\n\n")
        for row in [header] + [tuple(str(item) for item in row) for row in rows]:
            handle.write("  ".join(item.ljust(width) for item, width in zip(row, widths))
                         + "  " + row[5] + "\n")
        passed = verdicts.count("PASS")
        failed = len(verdicts) - passed
        handle.write("\n%d passed, %d failed\n" % (passed, failed))
    with open(args.summary) as handle:
        sys.stdout.write(handle.read())
    if args.probe:
        # Each 4+ row must have its figure and fail on it
        caught = [row for row in busy_rows if row[2] == "FAIL" and row[3]]
        verdict = "PASS" if busy_rows and len(caught) == len(busy_rows) else "FAIL"
        print("PROBE %s: %d of %d rows counted over four or more busy streams fail on the faulty bench"
              % (verdict, len(caught), len(busy_rows)))
        return 0 if verdict == "PASS" else 1
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
