#!/usr/bin/env python3
"""Share of SLVT cells in flat ASAP7 netlists, against the limit of the specification.
Fill, tap and decap cells and the SRAM macros are left out of the count."""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(path):
    try:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", source, re.M)
    if len(modules) != 1:
        return None, f"{path} holds {len(modules)} modules, and only a flat netlist is read"

    flavors = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for cell, _ in INSTANCE.findall(source):
        if cell == "module":
            continue
        kit = KIT_CELL.match(cell)
        if kit and PHYSICAL.match(kit.group(1)):
            physical += 1
        elif kit:
            flavors[FLAVORS[kit.group(2)]] += 1
        else:
            macros[cell] += 1
    if not flavors:
        return None, f"{path} holds no ASAP7 cell"
    return (flavors, physical, macros), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    failed = False
    for path in arguments.netlists:
        result, error = count(path)
        if error:
            print(f"FAIL slvt {path}: {error}")
            failed = True
            continue
        flavors, physical, macros = result
        cells = sum(flavors.values())
        share = 100.0 * flavors["SLVT"] / cells
        verdict = "PASS" if share <= arguments.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt {path}: {share:.2f}% SLVT (at most {arguments.max_pct:g}%), "
              f"{flavors['SLVT']} of {cells} cells")
        print(f"  LVT {flavors['LVT']}, RVT {flavors['RVT']}, SLVT {flavors['SLVT']}")
        print(f"  not counted: fill, tap and decap {physical}, macros {sum(macros.values())}"
              + (f" ({', '.join(sorted(macros))})" if macros else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
