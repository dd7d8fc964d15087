#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py  Hold slack estimate against extraction
# ============================================================================

import argparse
import math
import statistics
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
        try:
            slacks[fields[0]] = float(fields[2])
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed slack: {line}")
    if not slacks:
        raise Unparsed(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare estimated and extracted hold slack by endpoint.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--window", type=float, default=50.0,
                        help="endpoints whose estimated slack lies below this, in ps")
    parser.add_argument("--share", type=float, default=99.5,
                        help="share of those endpoints that the margin covers, in percent")
    args = parser.parse_args()
    try:
        estimate = read_slacks(args.directory / "hold_estimate.txt")
        extracted = read_slacks(args.directory / "hold_extracted.txt")
    except (Unparsed, OSError) as error:
        print(f"hold_correlation.py: {error}")
        return 1

    near = [name for name in estimate if estimate[name] < args.window and name in extracted]
    lost = [name for name in estimate if estimate[name] < args.window and name not in extracted]
    if len(near) < 100:
        print(f"hold_correlation.py: only {len(near)} endpoints below {args.window} ps")
        return 1
    shortfall = sorted(estimate[name] - extracted[name] for name in near)
    index = min(len(shortfall) - 1, math.ceil(args.share / 100.0 * len(shortfall)) - 1)
    margin = max(0.0, shortfall[index])
    worst = max(near, key=lambda name: estimate[name] - extracted[name])

    print(f"Hold at the fast corner, {len(near)} endpoints with an estimated slack below {args.window:.0f} ps "
          f"({len(lost)} not found after extraction)")
    print()
    print(f"{'figure':<44} {'value':>9}")
    print(f"{'mean of estimate less extraction (ps)':<44} {statistics.mean(shortfall):>9.2f}")
    print(f"{'median (ps)':<44} {statistics.median(shortfall):>9.2f}")
    print(f"{f'{args.share:g}th percentile (ps)':<44} {shortfall[index]:>9.2f}")
    print(f"{'largest (ps)':<44} {shortfall[-1]:>9.2f}")
    print(f"{'endpoints under zero after extraction':<44} {sum(extracted[name] < 0 for name in near):>9d}")
    print()
    print(f"largest: {worst} estimate {estimate[worst]:.2f} ps, extracted {extracted[worst]:.2f} ps")
    print(f"hold margin that covers {args.share:g}% of them: {math.ceil(margin)} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
