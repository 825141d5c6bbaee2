#!/usr/bin/env python3
"""Groups the failing setup endpoints that scripts/path_classes.tcl writes by
unit and by class (the endpoint register or pin without its bit and lane
indices), with the count, the worst and total slack, and the worst path's
startpoint. Fails on a line it cannot read."""
import re
import sys
from collections import defaultdict


def unit_of(name):
    if "/" not in name and "." not in name:
        return "ports"
    parts = re.split(r"\.", name.split("/")[0])
    units = [p for p in parts[:-1] if p.startswith("u_")]
    return units[0] if units else "top"


def class_of(name):
    base = name.split("/")[0] if "/" in name and not name.startswith("u_") else name
    base = re.sub(r"\$_[A-Z_]+$", "", name.rsplit("/", 1)[0] if "/" in name else name)
    base = re.sub(r"\[\d+\]", "[*]", base)
    return base


def main(path):
    header = []
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header.append(line)
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"FAIL path_classes: line {number} unread: {line!r}")
        rows.append((float(fields[0]), fields[1], fields[2]))
    if not header:
        sys.exit("FAIL path_classes: no header")
    for line in header:
        print(line)
    print(f"# failing endpoints: {len(rows)}")
    for title, key in (("unit", lambda r: unit_of(r[1])), ("class", lambda r: class_of(r[1]))):
        groups = defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        print(f"\n{title:58s} {'ends':>5s} {'worst ps':>9s} {'total ps':>10s}  worst path's start")
        for name, members in sorted(groups.items(), key=lambda item: min(r[0] for r in item[1])):
            worst = min(members)
            print(f"{name[:58]:58s} {len(members):5d} {worst[0]:9.1f} {sum(r[0] for r in members):10.1f}  {worst[2]}")


if __name__ == "__main__":
    main(sys.argv[1])
