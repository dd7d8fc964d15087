#!/usr/bin/env python3
# ============================================================================
# check_cell_lists.py  Kit set-up removals against their three kinds
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIBRARY = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib(\.gz)?$")
SEQUENTIAL = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\b")
LEAST_CLOCK_DRIVE = 4.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

def kit_cells(platform):
    """{cell: (threshold, sequential, 'buffer' | 'inverter' | None)} from the slow Liberty files."""
    files = sorted(path for path in (platform / "lib" / "NLDM").iterdir() if LIBRARY.match(path.name))
    if len(files) != 15:
        raise CheckError(f"expected 15 slow Liberty files of five groups and three thresholds, found {len(files)}")
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        threshold = LIBRARY.match(path.name).group(2)
        parts = re.split(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if len(parts) < 3:
            raise CheckError(f"{path.name} holds no cell")
        for name, body in zip(parts[1::2], parts[2::2]):
            inputs = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input", body)
            functions = re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            kind = None
            if len(inputs) == 1 and len(functions) == 1:
                function = functions[0].replace(" ", "").strip("()")
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    kind = "inverter"
            cells[name] = (threshold, bool(SEQUENTIAL.search(body)), kind)
    return cells


def kit_patterns(platform):
    text = (platform / "config.mk").read_text().replace("\\\n", " ")
    patterns = []
    for match in re.finditer(r"^\s*(?:export\s+)?DONT_USE_CELLS\s*(\+?=|:=|\?=)(.*)$", text, flags=re.M):
        if match.group(1) != "+=":
            patterns = []
        patterns += match.group(2).split("#")[0].split()
    if not patterns:
        raise CheckError("the platform's config.mk gives no DONT_USE_CELLS")
    return patterns


def drive(cell):
    match = re.search(r"x(\d*)(?:p(\d+))?[a-z]*_ASAP7", cell)
    if not match or not (match.group(1) or match.group(2)):
        raise CheckError(f"no drive strength in the name {cell}")
    return int(match.group(1) or 0) + (float("0." + match.group(2)) if match.group(2) else 0.0)


# ----------------------------------------------------------------------------
# Lists written by the set-up script
# ----------------------------------------------------------------------------

def make_lists(path):
    text = path.read_text().replace("\\\n", " ")
    lists = {}
    for match in re.finditer(r"^(?:override\s+)?export\s+(\w+)\s*=(.*)$", text, flags=re.M):
        lists[match.group(1)] = match.group(2).split()
    for name in ("DONT_USE_CELLS", "CTS_BUF_LIST", "CLOCK_INVERTER_CELLS", "CLOCK_DONT_USE_CELLS"):
        if not lists.get(name):
            raise CheckError(f"{path} gives no {name}")
    return lists


def removal_reasons(path):
    reasons = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            cell, _, reason = line.partition(" ")
            reasons[cell] = reason.strip()
    return reasons


def run_setup(setup, platform, macros, out, removals):
    command = [sys.executable, str(setup), "--platform", str(platform), "--out", str(out)]
    command += [word for macro in macros for word in ("--macro", macro)]
    command += [word for removal in removals for word in ("--dont-use", removal)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{setup} exited {result.returncode}: {result.stderr.strip()}")
    return make_lists(out / "cells.mk"), removal_reasons(out / "dont_use.txt")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(name, found, expected, failures):
    extra, missing = sorted(set(found) - expected), sorted(expected - set(found))
    print(f"  {name:<34} {len(set(found)):>4} cells, expected {len(expected):>4}, "
          f"extra {len(extra)}, missing {len(missing)}")
    for cell in extra[:20]:
        print(f"    extra   {cell}")
    for cell in missing[:20]:
        print(f"    missing {cell}")
    if extra or missing:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser(description="Compare the kit set-up's removals with the three kinds.")
    parser.add_argument("--setup", type=Path, default=Path("flow/tech_setup.py"))
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("--block-dont-use", action="append", default=[], metavar="PATTERN:REASON",
                        help="the block's own removal, as the block's settings give it")
    parser.add_argument("--block-lists", type=Path,
                        help="the block's cells.mk, which must equal the set-up's run with the block's removals")
    arguments = parser.parse_args()

    failures = []
    try:
        cells = kit_cells(arguments.platform)
        patterns = kit_patterns(arguments.platform)
        kit_dont_use = {cell for cell in cells if any(fnmatch.fnmatchcase(cell, p) for p in patterns)}
        slvt_sequential = {cell for cell, (vt, sequential, _) in cells.items() if vt == "SLVT" and sequential}
        clock_barred = {cell for cell, (vt, _, kind) in cells.items()
                        if vt == "SLVT" or (kind and drive(cell) < LEAST_CLOCK_DRIVE)}
        clock_cells = {cell for cell, (_, _, kind) in cells.items() if kind}
        print(f"cell lists: {len(cells)} kit cells read, kit don't-use {len(kit_dont_use)}, "
              f"SLVT sequential {len(slvt_sequential)}, barred on clock nets {len(clock_barred)}")

        with tempfile.TemporaryDirectory() as folder:
            print(f"set-up script {arguments.setup}, as a later block takes it")
            lists, reasons = run_setup(arguments.setup, arguments.platform, arguments.macro, Path(folder), [])
            compare("removed everywhere", lists["DONT_USE_CELLS"], kit_dont_use | slvt_sequential, failures)
            compare("dont_use.txt", reasons, kit_dont_use | slvt_sequential, failures)
            compare("barred on clock nets", lists["CLOCK_DONT_USE_CELLS"], clock_barred, failures)
            allowed = clock_cells - clock_barred - kit_dont_use - slvt_sequential
            compare("clock buffers and inverters",
                    lists["CTS_BUF_LIST"] + lists["CLOCK_INVERTER_CELLS"], allowed, failures)

        if arguments.block_lists:
            block = {cell for removal in arguments.block_dont_use for cell in cells
                     if fnmatch.fnmatchcase(cell, removal.partition(":")[0])}
            print(f"block's lists {arguments.block_lists}, with its own removals "
                  f"{' '.join(arguments.block_dont_use) or 'none'}")
            block_lists = make_lists(arguments.block_lists)
            compare("block, removed everywhere", block_lists["DONT_USE_CELLS"],
                    kit_dont_use | slvt_sequential | block, failures)
            for name in ("CTS_BUF_LIST", "CLOCK_INVERTER_CELLS", "CLOCK_DONT_USE_CELLS"):
                if block_lists[name] != lists[name]:
                    print(f"  block {name} differs from the set-up script's")
                    failures.append(f"block {name}")
    except (CheckError, OSError) as error:
        print(f"CELL LISTS FAIL: {error}")
        return 1

    if failures:
        print(f"CELL LISTS FAIL: {', '.join(failures)}")
        return 1
    print("CELL LISTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
