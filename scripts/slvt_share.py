#!/usr/bin/env python3
# =============================================================================
# slvt_share.py  SLVT share of the standard cells
# =============================================================================

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SUFFIX = "_SL"
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# -----------------------------------------------------------------------------
# LEF classes
# -----------------------------------------------------------------------------

def lef_classes(lef_dir):
    classes = {}
    files = sorted(lef_dir.glob("*.lef"))
    if not files:
        raise CheckError(f"{lef_dir}: no LEF files")
    for lef in files:
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
                macro = None
    return classes


# -----------------------------------------------------------------------------
# Netlist and DEF instances
# -----------------------------------------------------------------------------

KEYWORDS = {"always", "always_ff", "always_comb", "initial", "reg", "logic", "parameter", "localparam",
            "generate", "function", "task", "specify", "defparam", "primitive", "genvar", "integer"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or token in ("endmodule",):
            yield statement
            statement = []
    if any(t.strip() for t in statement):
        raise CheckError(f"text after the last statement: {' '.join(statement[:8])}")


def verilog_cells(text):
    cells = Counter()
    modules = 0
    for statement in verilog_statements(text):
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise CheckError("more than one module: only a flat netlist is read")
            continue
        if head in ("endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        if (len(statement) >= 4 and head not in KEYWORDS and re.fullmatch(r"[A-Za-z_][\w$]*", head)
                and statement[2] == "("):
            cells[head] += 1
            continue
        raise CheckError(f"unparsed statement: {' '.join(statement[:8])}")
    if modules == 0:
        raise CheckError("no module found")
    return cells


def def_cells(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise CheckError("no COMPONENTS section")
    declared = int(match.group(1))
    cells = Counter()
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed component: {' '.join(words[:6])}")
        cells[words[2]] += 1
    found = sum(cells.values())
    if found != declared:
        raise CheckError(f"COMPONENTS declares {declared} but {found} were read")
    return cells


# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="SLVT cells as a share of the standard cells")
    parser.add_argument("design", type=Path, help="flat Verilog netlist or DEF")
    parser.add_argument("--lef-dir", type=Path, default=Path(flow_home) / "platforms/asap7/lef")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    print(f"design  {args.design}")
    print(f"LEF     {args.lef_dir}")
    try:
        classes = lef_classes(args.lef_dir)
        text = read_text(args.design)
        is_def = args.design.name.endswith((".def", ".def.gz"))
        cells = def_cells(text) if is_def else verilog_cells(text)
        unknown = sorted(c for c in cells if c not in classes)
        if unknown:
            raise CheckError(f"{len(unknown)} cell types not in the LEF files, first {unknown[0]}")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR   {error}")
        print("FAIL    SLVT share not measured")
        return 1

    excluded = Counter()
    macros = Counter()
    standard = Counter()
    for cell, count in cells.items():
        kind = classes[cell]
        if kind in EXCLUDED_CLASSES:
            excluded[kind] += count
        elif kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            macros[cell] += count
        elif kind.startswith("CORE"):
            standard[cell] += count
        else:
            print(f"ERROR   cell {cell} has LEF class {kind}, which is not sorted")
            print("FAIL    SLVT share not measured")
            return 1

    total = sum(standard.values())
    slvt = sum(n for c, n in standard.items() if c.endswith(SLVT_SUFFIX))
    if total == 0:
        print("ERROR   no standard cells found")
        print("FAIL    SLVT share not measured")
        return 1
    share = 100.0 * slvt / total

    print(f"read    {sum(cells.values())} instances of {len(cells)} cell types ({'DEF' if is_def else 'netlist'})")
    print(f"left out  fill and decap (CORE SPACER) {excluded['CORE SPACER']}, "
          f"taps (CORE WELLTAP) {excluded['CORE WELLTAP']}, macros {sum(macros.values())}")
    print(f"standard cells  {total}")
    print(f"SLVT cells      {slvt}")
    print(f"SLVT share      {share:.2f}%   limit {args.limit:.2f}%")
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}    SLVT share {share:.2f}% against at most {args.limit:.2f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
