#!/usr/bin/env python3
"""Vt mix of netlists and GDS files; fails on any SLVT cell."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?\\?([A-Za-z_][A-Za-z0-9_$.\[\]/]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FLAVOURS = ("RVT", "LVT", "SLVT")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VIA = re.compile(r"^VIA_", re.I)


class LayoutError(Exception):
    pass


def flavour_of(cell):
    match = FLAVOUR.search(cell)
    if match:
        return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)]
    if "SLVT" in cell.upper() or cell.endswith("_SL"):
        return "SLVT"
    return "other"


def row(label, mix, other=None):
    text = f"{label:60s} {mix['RVT']:8d} {mix['LVT']:8d} {mix['SLVT']:6d}"
    if other is None:
        return text
    standard = mix["RVT"] + mix["LVT"] + mix["SLVT"]
    share = f"{100.0 * mix['LVT'] / standard:5.1f}%" if standard else "    -"
    return f"{text} {other:6d}  {share}"


# Netlist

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


def netlist_report(path):
    cells = netlist_cells(path)
    mix = Counter()
    for cell, count in cells.items():
        flavour = flavour_of(cell)
        mix[flavour if flavour in FLAVOURS else "other"] += count
    lines = [row(path, mix, mix["other"])]
    if mix["RVT"] + mix["LVT"] + mix["SLVT"] == 0:
        lines.append(f"FAIL {path}: no standard cell found")
    if mix["SLVT"]:
        slvt = sorted(cell for cell in cells if flavour_of(cell) == "SLVT")
        lines.append(f"FAIL {path}: {mix['SLVT']} SLVT instances ({', '.join(slvt[:5])})")
    return lines


# GDS

class Level:
    def __init__(self, name):
        self.name = name
        self.logic = Counter()
        self.physical = Counter()
        self.other = Counter()
        self.vias = 0
        self.slvt = set()
        self.foreign = set()


def read_layout(path, top_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise LayoutError(f"{path}: no cell {top_name}")
        if top.cell_index() not in [cell.cell_index() for cell in tops]:
            raise LayoutError(f"{path}: {top_name} is not a top cell")
    elif len(tops) != 1:
        raise LayoutError(f"{path}: {len(tops)} top cells, name one with --top")
    else:
        top = tops[0]
    return layout, top


def gds_levels(path, top_name):
    """Every cell that holds standard cells, with the references it holds itself."""
    layout, top = read_layout(path, top_name)
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    standard = {index for index, name in names.items()
                if "_ASAP7_" in name or flavour_of(name) != "other"}
    vias = {index for index, name in names.items() if VIA.match(name) and index not in standard}

    levels = []
    pending = [top.cell_index()]
    seen = set(pending)
    while pending:
        cell = layout.cell(pending.pop(0))
        level = Level(cell.name)
        levels.append(level)
        references = Counter()
        for instance in cell.each_inst():
            references[instance.cell_index] += instance.size()

        for index, count in sorted(references.items(), key=lambda item: names[item[0]]):
            name = names[index]
            if index in vias:
                level.vias += count
            elif index in standard:
                flavour = flavour_of(name)
                if flavour not in FLAVOURS:
                    level.foreign.add(name)
                    level.other[name] += count
                    continue
                if flavour == "SLVT":
                    level.slvt.add(name)
                (level.physical if PHYSICAL.match(name) else level.logic)[flavour] += count
            else:
                level.other[name] += count
                called = layout.cell(index).called_cells()
                if index not in seen and any(child in standard for child in called):
                    seen.add(index)
                    pending.append(index)
    return levels


def gds_report(path, top_name):
    lines = [path]
    for level in gds_levels(path, top_name):
        where = f"{path}, cell {level.name}"
        lines.append(row(f"  cell {level.name}", level.logic, sum(level.other.values())))
        lines.append(row(f"  cell {level.name}, fill and tap", level.physical))
        others = ", ".join(f"{count} {cell}" for cell, count in level.other.items()) or "no other cell"
        lines.append(f"  cell {level.name} also holds {others}, and {level.vias} vias (not counted)")
        if not level.logic and not level.physical:
            lines.append(f"FAIL {where}: no standard cell found")
        if level.slvt:
            count = level.logic["SLVT"] + level.physical["SLVT"]
            lines.append(f"FAIL {where}: {count} SLVT references ({', '.join(sorted(level.slvt)[:5])})")
        if level.foreign:
            lines.append(f"FAIL {where}: cells neither RVT nor LVT ({', '.join(sorted(level.foreign)[:5])})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", help="top cell of every GDS file, if not its only one")
    args = parser.parse_args()

    failed = False
    print(f"{'file':60s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>6s} {'other':>6s}  LVT share")
    for path in args.files:
        try:
            if path.endswith((".gds", ".gds.gz")):
                lines = gds_report(path, args.top)
            else:
                lines = netlist_report(path)
        except (OSError, RuntimeError, ImportError, LayoutError) as error:
            lines = [f"FAIL {path}: {error}"]
        for line in lines:
            print(line)
            failed = failed or line.startswith("FAIL")

    print("VT MIX FAIL" if failed else "VT MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
