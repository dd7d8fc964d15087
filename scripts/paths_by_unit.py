#!/usr/bin/env python3
# =============================================================================
# paths_by_unit.py  Worst timing paths grouped by design unit
# =============================================================================

import re
import sys
from collections import OrderedDict


def unit_of(name, depth=2):
    """Unit of a pin: its first instance levels with indexes folded, or the port."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0].replace("\\", "")
    levels = instance.split(".")[:-1] or instance.split(".")
    levels = [re.sub(r"\[\d+\]", "[*]", level) for level in levels[:depth]]
    return ".".join(levels)


def main():
    if len(sys.argv) != 2:
        print("usage: paths_by_unit.py PATHS", file=sys.stderr)
        return 1
    rows = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                print(f"paths_by_unit: line {number} is not 'slack start end'", file=sys.stderr)
                return 1
            rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        print("paths_by_unit: no paths", file=sys.stderr)
        return 1

    print(f"Worst {len(rows)} setup paths at the slow corner (ps)")
    print()
    print(f"{'slack':>8}  {'from unit':<34} {'to unit':<34} endpoint")
    for slack, start, end in rows:
        print(f"{slack:8.1f}  {unit_of(start):<34} {unit_of(end):<34} {end}")

    groups = OrderedDict()
    for slack, start, end in rows:
        key = (unit_of(start), unit_of(end))
        worst, count = groups.get(key, (slack, 0))
        groups[key] = (min(worst, slack), count + 1)
    print()
    print(f"{'from unit':<34} {'to unit':<34} {'paths':>5} {'worst':>8}")
    for (start, end), (worst, count) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"{start:<34} {end:<34} {count:5d} {worst:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
