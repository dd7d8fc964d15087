#!/usr/bin/env python3
# =============================================================================
# tech_setup.py  Cell lists from the installed ASAP7 kit
# =============================================================================

# Writes the make include cells.mk (don't-use and clock cell lists, Liberty
# at the slow, typical and fast corners, LEF files) and dont_use.txt from
# the kit as installed. It removes the kit's own don't-use cells and every
# SLVT sequential cell everywhere, and on clock nets every SLVT cell and
# every buffer or inverter below drive 4. A later block takes the file as
# it is, names its own macros with --macro and any removal of its own, with
# its reason, with --dont-use, and includes the cells.mk that it writes in
# synthesis and in the layout settings.

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

CLOCK_LEAST_DRIVE = 4.0


class SetupError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading the kit
# -----------------------------------------------------------------------------

def read_text(path):
    if not path.is_file():
        raise SetupError(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def make_assignments(config_text, name):
    """Words given to a variable by the platform's config.mk, += included."""
    joined = config_text.replace("\\\n", " ")
    words = []
    found = False
    for line in joined.split("\n"):
        match = re.match(rf"\s*(?:export\s+)?{name}\s*(\+=|\?=|:=|=)(.*)$", line)
        if not match:
            continue
        found = True
        if match.group(1) != "+=":
            words = []
        words += match.group(2).split("#")[0].split()
    if not found:
        raise SetupError(f"config.mk sets no {name}")
    return words


def closing_braces(text, path):
    """{position of each opening brace: position of its closing brace}."""
    stack, pairs = [], {}
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        elif stack:
            pairs[stack.pop()] = match.start()
        else:
            raise SetupError(f"{path.name}: unbalanced braces")
    if stack:
        raise SetupError(f"{path.name}: unbalanced braces")
    return pairs


def groups(text, pairs, keyword, start=0, end=None):
    """(name, body start, body end) of each group 'keyword (name) { .. }' between start and end."""
    pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{")
    position = start
    end = len(text) if end is None else end
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        close = pairs[match.end() - 1]
        yield match.group(1), match.end(), close
        position = close


def liberty_cells(path):
    """{cell: (sequential, function of its one output, inputs)} for each cell of one Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    pairs = closing_braces(text, path)
    sequence = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\b")
    direction_of = re.compile(r"\bdirection\s*:\s*(\w+)")
    function_of = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
    cells = {}
    for cell, start, end in groups(text, pairs, "cell"):
        sequential = bool(sequence.search(text, start, end))
        inputs, functions = [], []
        for pin, pin_start, pin_end in groups(text, pairs, "pin", start, end):
            direction = direction_of.search(text, pin_start, pin_end)
            if direction and direction.group(1) == "input":
                inputs.append(pin)
            function = function_of.search(text, pin_start, pin_end)
            if direction and direction.group(1) == "output" and function:
                functions.append(function.group(1).replace(" ", ""))
        single = functions[0] if len(inputs) == 1 and len(functions) == 1 else None
        cells[cell] = (sequential, single, inputs)
    if not cells:
        raise SetupError(f"{path.name} holds no cell")
    return cells


def lef_macros(path):
    names = re.findall(r"^MACRO\s+(\S+)", read_text(path), flags=re.M)
    if not names:
        raise SetupError(f"{path.name} holds no MACRO")
    return set(names)


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return THRESHOLDS.get(match.group(1)) if match else None


def drive_of(cell):
    """Drive strength from the name: BUFx12f is 12, CKINVDCx5p33 is 5.33, INVxp67 is 0.67."""
    stem = cell.split("_ASAP7")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[a-z]*$", stem)
    if not match or not (match.group(1) or match.group(2)):
        return None
    whole = int(match.group(1) or 0)
    return whole + (int(match.group(2)) / 10 ** len(match.group(2)) if match.group(2) else 0.0)


def kind_of(function, inputs):
    if function is None:
        return None
    if function == inputs[0] or function == f"({inputs[0]})":
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'", f"({inputs[0]}')"):
        return "inverter"
    return None


def library_files(config_text, template, library_dir, corner_tag):
    """The platform's Liberty template for one corner, for each threshold."""
    words = make_assignments(config_text, template)
    files = []
    for tag in THRESHOLDS:
        for word in words:
            name = word.replace("$(LIB_DIR)/", "").replace("PLACEHOLDER", tag)
            if "/" in name or "$" in name:
                raise SetupError(f"{template}: cannot read the entry {word}")
            files.append(library_dir / name)
    groups = sorted({re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in files})
    if groups != sorted(LIBRARY_GROUPS) or any(f"_{corner_tag}_" not in path.name for path in files):
        raise SetupError(f"{template} gives unexpected files: {' '.join(path.name for path in files)}")
    for path in files:
        if not path.is_file():
            raise SetupError(f"missing Liberty file {path}")
    return files


# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

def build(platform, out, macros, block_removals):
    config_path = platform / "config.mk"
    library_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    for folder in (platform, library_dir, lef_dir):
        if not folder.is_dir():
            raise SetupError(f"missing folder {folder}")
    config_text = read_text(config_path)

    slow_files = library_files(config_text, "WC_NLDM_LIB_FILES_T", library_dir, "SS")
    fast_files = library_files(config_text, "BC_NLDM_LIB_FILES_T", library_dir, "FF")
    typical_files = library_files(config_text, "TC_NLDM_LIB_FILES_T", library_dir, "TT")
    macro_libs = [library_dir / f"{name}.lib" for name in macros]
    macro_lefs = [lef_dir / f"{name}.lef" for name in macros]
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in THRESHOLDS]
    tech_words = make_assignments(config_text, "TECH_LEF")
    if len(tech_words) != 1 or not tech_words[0].startswith("$(PLATFORM_DIR)/"):
        raise SetupError(f"cannot read TECH_LEF from config.mk: {' '.join(tech_words)}")
    tech_lef = platform / tech_words[0].replace("$(PLATFORM_DIR)/", "")
    for path in macro_libs + macro_lefs + cell_lefs + [tech_lef]:
        if not path.is_file():
            raise SetupError(f"missing file {path}")

    cells = {}
    for path in slow_files:
        cells.update(liberty_cells(path))
    fast_names = set()
    for path in fast_files:
        fast_names |= set(liberty_cells(path))
    typical_names = set()
    for path in typical_files:
        typical_names |= set(liberty_cells(path))
    placeable = set()
    for path in cell_lefs:
        placeable |= lef_macros(path)
    for name in macros:
        if name not in lef_macros(lef_dir / f"{name}.lef") or name not in liberty_cells(library_dir / f"{name}.lib"):
            raise SetupError(f"macro {name} is missing from its LEF or Liberty")

    unknown = sorted(cell for cell in cells if threshold_of(cell) is None)
    if unknown:
        raise SetupError(f"cells of no known threshold: {' '.join(unknown[:5])}")

    # Removed everywhere
    removed = {}

    def remove(cell, reason):
        removed.setdefault(cell, reason)

    kit_patterns = make_assignments(config_text, "DONT_USE_CELLS")
    unmatched = []
    for pattern in kit_patterns:
        hits = [cell for cell in cells if fnmatch.fnmatchcase(cell, pattern)]
        unmatched += [pattern] if not hits else []
        for cell in hits:
            remove(cell, f"platform {pattern}")
    for cell, (sequential, _, _) in cells.items():
        if sequential and threshold_of(cell) == "SLVT":
            remove(cell, "SLVT sequential")
    for pattern, reason in block_removals:
        hits = [cell for cell in cells if fnmatch.fnmatchcase(cell, pattern)]
        if not hits:
            raise SetupError(f"{pattern} matches no cell of the kit")
        for cell in hits:
            remove(cell, f"block: {reason}")
    # A cell that the flow could pick but not place or time at another corner
    missing = sorted(cell for cell in cells
                     if cell not in placeable or cell not in fast_names or cell not in typical_names)
    if missing:
        raise SetupError(f"cells without a LEF, fast or typical view: {' '.join(missing[:5])}")

    # Removed on clock nets
    clock_barred = {}
    buffers, inverters = [], []
    for cell, (_, function, inputs) in cells.items():
        kind = kind_of(function, inputs)
        drive = drive_of(cell)
        if threshold_of(cell) == "SLVT":
            clock_barred[cell] = "SLVT"
        elif kind and (drive is None or drive < CLOCK_LEAST_DRIVE):
            clock_barred[cell] = f"{kind} below drive {CLOCK_LEAST_DRIVE:g}"
        elif kind and cell not in removed:
            (buffers if kind == "buffer" else inverters).append(cell)
    if not buffers or not inverters:
        raise SetupError("no buffer or inverter is left for the clock tree")

    def order(cell):
        return (list(THRESHOLDS.values()).index(threshold_of(cell)), drive_of(cell), cell)

    buffers.sort(key=order)
    inverters.sort(key=order)
    dont_use = sorted(removed)
    clock_dont_use = sorted(clock_barred)

    out.mkdir(parents=True, exist_ok=True)
    write_dont_use(out / "dont_use.txt", removed)
    write_make(out / "cells.mk", platform, {
        "DONT_USE_CELLS": dont_use,
        "CTS_BUF_LIST": buffers,
        "CLOCK_INVERTER_CELLS": inverters,
        "CLOCK_DONT_USE_CELLS": clock_dont_use,
        "SLOW_LIB_FILES": [str(path) for path in slow_files + macro_libs],
        "FAST_LIB_FILES": [str(path) for path in fast_files + macro_libs],
        "TYPICAL_LIB_FILES": [str(path) for path in typical_files + macro_libs],
        "SYNTH_LIB_FILES": [str(path) for path in slow_files + macro_libs],
        "TECH_LEF_FILE": [str(tech_lef)],
        "CELL_LEF_FILES": [str(path) for path in cell_lefs],
        "MACRO_LEF_FILES": [str(path) for path in macro_lefs],
        "MACRO_LIB_FILES": [str(path) for path in macro_libs],
    }, unmatched)

    usable = len(cells) - len(dont_use)
    by_block = sum(reason.startswith("block: ") for reason in removed.values())
    print(f"tech_setup: {len(cells)} cells read, {len(dont_use)} removed ({by_block} by the block), {usable} left, "
          f"{len(buffers)} clock buffers, {len(inverters)} clock inverters")
    for pattern in unmatched:
        print(f"tech_setup: note: the platform's pattern {pattern} matches no cell")


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_dont_use(path, removed):
    lines = ["# Generated by flow/tech_setup.py from the installed kit; do not edit",
             "# cell  reason"]
    width = max(len(cell) for cell in removed)
    lines += [f"{cell:<{width}}  {removed[cell]}" for cell in sorted(removed)]
    path.write_text("\n".join(lines) + "\n")


def write_make(path, platform, variables, unmatched):
    lines = ["# Generated by flow/tech_setup.py from the installed kit; do not edit",
             f"# Platform {platform}"]
    lines += [f"# The platform's pattern {pattern} matches no cell" for pattern in unmatched]
    lines += ["",
              "# The platform's config.mk sets DONT_USE_CELLS again after the design's",
              "# settings, so the list is given with override to keep it as written.",
              ]
    for name, values in variables.items():
        head = f"override export {name} =" if name == "DONT_USE_CELLS" else f"export {name} ="
        lines.append(" \\\n    ".join([head] + values))
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the cell lists of the ASAP7 kit.")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", type=Path, default=Path(flow_home) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/tech"))
    parser.add_argument("--macro", action="append", required=True,
                        help="a macro of the block, by its name in the platform's lef/ and lib/NLDM/")
    parser.add_argument("--dont-use", action="append", default=[], metavar="PATTERN:REASON",
                        help="a removal of the block's own, everywhere, with its reason")
    arguments = parser.parse_args()
    block_removals = []
    for entry in arguments.dont_use:
        pattern, _, reason = entry.partition(":")
        if not pattern.strip() or not reason.strip():
            parser.error(f"--dont-use {entry!r} needs PATTERN:REASON")
        block_removals.append((pattern.strip(), reason.strip()))
    try:
        build(arguments.platform, arguments.out, arguments.macro, block_removals)
    except (SetupError, OSError) as error:
        for name in ("cells.mk", "dont_use.txt"):
            (arguments.out / name).unlink(missing_ok=True)
        print(f"tech_setup: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
