#!/usr/bin/env python3
# ============================================================================
# eco_marks.py  Patch cells circled on the layout picture
# ============================================================================

"""Circle the cells listed in --cells on --picture.

--layer is the picture of the listed cells alone that flow/eco_picture.tcl
writes at 0.1 um a pixel. Its die outline, the outermost thing drawn,
gives the scale and offset of the layout picture, which was taken of the
same DEF at another width.
"""

import argparse
import re
import subprocess
import sys


def run(*args):
    return subprocess.run(args, check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--convert", default="convert")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    names = set(open(args.cells).read().split())
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(1) in names:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    missing = names - set(places)
    if missing:
        sys.exit(f"eco_marks: {len(missing)} listed cells are not placed in {args.def_file}, such as {sorted(missing)[0]}")

    # die outline in the layer picture, and the two pictures' widths
    layer_width = int(run(args.convert, args.layer, "-format", "%w", "info:"))
    outline = run(args.convert, args.layer, "-fuzz", "5%", "-format", "%@", "info:")
    width, height, left, top = (int(value) for value in re.match(r"(\d+)x(\d+)\+(\d+)\+(\d+)", outline).groups())
    scale = int(run(args.convert, args.picture, "-format", "%w", "info:")) / layer_width

    draws = []
    for x, y in places.values():
        px = (left + (x - die[0]) / (die[2] - die[0]) * width) * scale
        py = (top + (die[3] - y) / (die[3] - die[1]) * height) * scale
        draws.append(f"circle {px:.1f},{py:.1f} {px + 5:.1f},{py:.1f}")
    command = [args.convert, args.picture, "-fill", "none", "-stroke", "black", "-strokewidth", "4"]
    command += [item for draw in draws for item in ("-draw", draw)]
    command += ["-stroke", "#00ff40", "-strokewidth", "2"]
    command += [item for draw in draws for item in ("-draw", draw)]
    subprocess.run(command + [args.output], check=True)
    print(f"eco_marks: {len(places)} cells circled on {args.output}")


if __name__ == "__main__":
    main()
