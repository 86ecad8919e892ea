#!/usr/bin/env python3
"""Vt mix of netlists and GDS files; fails on any SLVT cell."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?\\?([A-Za-z_][A-Za-z0-9_$.\[\]/]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def flavour_of(cell):
    match = FLAVOUR.search(cell)
    if match:
        return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)]
    if "SLVT" in cell.upper() or cell.endswith("_SL"):
        return "SLVT"
    return "other"


def netlist_cells(path):
    counts = Counter()
    modules = set()
    text = open(path).read()
    for name in re.findall(r"^\s*module\s+\\?([A-Za-z_][A-Za-z0-9_$]*)", text, re.M):
        modules.add(name)
    for line in text.splitlines():
        match = CELL.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell in modules:
            continue
        counts[cell] += 1
    return counts


def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    counts = Counter()
    top = layout.top_cell()
    if top is None:
        raise RuntimeError(f"{path}: no top cell")
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    for index in top.called_cells():
        name = layout.cell(index).name
        counts.setdefault(name, 0)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = False
    print(f"{'file':60s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>6s} {'other':>6s}  LVT share")
    for path in args.files:
        try:
            counts = gds_cells(path) if path.endswith((".gds", ".gds.gz")) else netlist_cells(path)
        except (OSError, RuntimeError, ImportError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        mix = Counter()
        for cell, count in counts.items():
            mix[flavour_of(cell)] += count
        standard = mix["RVT"] + mix["LVT"] + mix["SLVT"]
        if standard == 0:
            print(f"FAIL {path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * mix["LVT"] / standard
        print(f"{path:60s} {mix['RVT']:8d} {mix['LVT']:8d} {mix['SLVT']:6d} {mix['other']:6d}  {share:5.1f}%")
        if mix["SLVT"]:
            slvt = sorted(cell for cell in counts if flavour_of(cell) == "SLVT")
            print(f"FAIL {path}: {mix['SLVT']} SLVT instances or cells ({', '.join(slvt[:5])})")
            failed = True
    print("VT MIX FAIL" if failed else "VT MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
