#!/usr/bin/env python3
# ============================================================================
# lib_compare.py  Arc changes between two Liberty views
# ============================================================================

"""Compare every timing table of two Liberty views of the block.

Arcs are keyed by pin, related pin, timing type, table kind and the
group's order among the pin's groups of that kind. The
largest change of any entry of each arc is printed, worst first, with the
arcs that only one view has. The exit status is 1 when the two files hold
different arc sets or either holds none.
"""

import argparse
import re
import sys


def blocks(text, start, keyword):
    """Yield (argument, body) of each 'keyword (argument) { body }' in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


def arcs(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    found = {}
    for pin, body in blocks(text, 0, "pin"):
        seen = {}
        for _, timing in blocks(body, 0, "timing"):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                          "rise_constraint", "fall_constraint"):
                for _, values in blocks(timing, 0, table):
                    numbers = [float(value) for value in
                               re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                          " ".join(re.findall(r'values\s*\((.*?)\)\s*;', values, re.S)))]
                    # a pin may hold several groups of one kind (sdf_cond, when)
                    base = (pin, related.group(1).strip() if related else "-",
                            kind.group(1).strip() if kind else "combinational", table)
                    seen[base] = seen.get(base, 0) + 1
                    found[base + (seen[base],)] = numbers
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--unit", default="ps", help="time unit of both files, for the printout")
    parser.add_argument("--top", type=int, default=10, help="arcs printed, worst first")
    args = parser.parse_args()

    before, after = arcs(args.before), arcs(args.after)
    if not before or not after:
        sys.exit("lib_compare: no timing table found")
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    # The model writer picks each table's axes from the layout, so a table
    # may change its size. Such a table is compared at its first entry
    # (least slew and load) alone, and counted apart.
    changes = []
    resized = 0
    for key in set(before) & set(after):
        if len(before[key]) != len(after[key]):
            resized += 1
            changes.append((abs(before[key][0] - after[key][0]), key + ("axes differ",)))
            continue
        changes.append((max(abs(a - b) for a, b in zip(before[key], after[key])), key + ("",)))
    changes.sort(reverse=True)

    print(f"{len(before)} arcs before, {len(after)} after, {len(only_before)} only before, "
          f"{len(only_after)} only after, {resized} with new axes")
    for limit in (0.05, 1, 5):
        count = sum(1 for change, _ in changes if change > limit)
        print(f"arcs changed by more than {limit} {args.unit}: {count}")
    print()
    for change, (pin, related, kind, table, group, axes) in changes[:args.top]:
        print(f"{change:9.2f} {args.unit}  {pin:28} from {related:16} {kind:22} {table} ({group}) {axes}")
    for key in only_before:
        print(f"only before: {key}")
    for key in only_after:
        print(f"only after:  {key}")
    return 1 if only_before or only_after else 0


if __name__ == "__main__":
    sys.exit(main())
