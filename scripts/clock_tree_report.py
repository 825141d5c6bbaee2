#!/usr/bin/env python3
"""Clock tree figures of a layout: sinks, clusters, levels, cells, wire, latency
and the clock gates against their sinks.

The net table comes from scripts/clock_tree_report.tcl. With --def the routed
wire of every clock net is read by layer; without it each net is estimated as a
spanning tree over its pins. With --power the instance table of a power run
(scripts/power_breakdown.tcl) gives the tree's power by part."""

import argparse
import collections
import csv
import math
import re
import statistics
import sys


def fail(text):
    print(f"FAIL clock_tree_report: {text}")
    sys.exit(1)


def point(text):
    x, y = text.split(",")
    return float(x), float(y)


def read_table(path):
    nets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = [line for line in lines if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        loads = []
        for item in row["loads"].split():
            kind, _, rest = item.partition(":")
            pin, _, xy = rest.rpartition("@")
            loads.append((kind, pin.rsplit("/", 1)[0], pin, point(xy)))
        row["loads"] = loads
        row["depth"] = int(row["depth"])
        row["gates_above"] = int(row["gates_above"])
        row["driver_xy"] = point(row["driver_xy"])
        nets[row["net"]] = row
    if not nets:
        fail(f"{path} holds no clock nets")
    return nets


def read_arrivals(path):
    arrivals = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            arrivals[row["net"]] = (float(row["early_ps"]), float(row["late_ps"]))
    return arrivals


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points, um."""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    best = [abs(p[0] - inside[0][0]) + abs(p[1] - inside[0][1]) for p in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=best.__getitem__)
        total += best[index]
        new = rest.pop(index)
        best.pop(index)
        for i, p in enumerate(rest):
            distance = abs(p[0] - new[0]) + abs(p[1] - new[1])
            if distance < best[i]:
                best[i] = distance
    return total


def routed_lengths(def_path, names):
    """Routed wire of the named nets by layer, um, from a DEF."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    dbu = float(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no NETS section")
    lengths = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        if name not in names:
            continue
        layers = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                layers[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / dbu
                previous = current
        lengths[name] = layers
    return lengths


def read_power(path):
    power = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            power[row["instance"]] = sum(float(row[key]) for key in ("internal_w", "switching_w")) * 1e3
    return power


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="net table of clock_tree_report.tcl")
    parser.add_argument("--def", dest="def_path", help="routed DEF for the wire by layer")
    parser.add_argument("--power", help="instance power table of a power run")
    parser.add_argument("--latency", help="log of clock_tree_report.tcl with its TREE latency line")
    arguments = parser.parse_args()

    nets = read_table(arguments.table)
    arrivals = read_arrivals(arguments.table + ".arrivals")
    driven = {row["driver"]: row for row in nets.values()}
    routed = routed_lengths(arguments.def_path, set(nets)) if arguments.def_path else None
    if routed is not None and not routed:
        fail("the DEF holds no routed clock nets")
    power = read_power(arguments.power) if arguments.power else None

    # sinks below each net, through buffers and gates
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        found = []
        below[name] = found
        for kind, inst, pin, xy in nets[name]["loads"]:
            if kind in ("register", "macro"):
                found.append((kind, xy))
            elif inst in driven:
                found.extend(sinks(driven[inst]["net"]))
        return found

    for clock in ("clk", "ring_clk"):
        members = [row for row in nets.values() if row["clock"] == clock]
        registers = [load for row in members for load in row["loads"] if load[0] == "register"]
        macros = [load for row in members for load in row["loads"] if load[0] == "macro"]
        gates = [row for row in members if row["driver_kind"] == "gate"]
        buffers = [row for row in members if row["driver_kind"] in ("buffer", "inverter")]
        print(f"clock {clock}: {len(members)} nets, {len(registers)} register and {len(macros)} macro clock pins, "
              f"{len(gates)} clock gates, {len(buffers)} buffers and inverters")
        if not members:
            continue

        # cells
        for part, rows in (("ungated", [r for r in buffers if r["gates_above"] == 0]),
                           ("gated", [r for r in buffers if r["gates_above"] > 0])):
            masters = collections.Counter(row["driver_cell"] for row in rows)
            listing = ", ".join(f"{count} {master}" for master, count in masters.most_common())
            print(f"  {part} buffers: {len(rows)} ({listing or 'none'})")
        gate_levels = collections.Counter(row["gates_above"] for row in gates)
        print("  clock gates by level: " + ", ".join(f"level {level}: {count}" for level, count in sorted(gate_levels.items())))
        gate_masters = collections.Counter(row["driver_cell"] for row in gates)
        print("  clock gate cells: " + ", ".join(f"{count} {master}" for master, count in gate_masters.most_common()))

        # levels at the registers: buffers and gates from the port
        depths = collections.Counter()
        for row in members:
            count = sum(1 for load in row["loads"] if load[0] == "register")
            if count:
                depths[row["depth"]] += count
        print("  cells from the port to a register: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))

        # leaf clusters
        leaves = [row for row in members if any(load[0] == "register" for load in row["loads"])]
        sizes = [sum(1 for load in row["loads"] if load[0] == "register") for row in leaves]
        spans = []
        for row in leaves:
            xs = [load[3][0] for load in row["loads"]]
            ys = [load[3][1] for load in row["loads"]]
            spans.append(max(xs) - min(xs) + max(ys) - min(ys))
        print(f"  leaf nets: {len(leaves)}, registers a leaf mean {statistics.mean(sizes):.1f} max {max(sizes)}, "
              f"span (dx + dy) mean {statistics.mean(spans):.1f} max {max(spans):.1f} um")
        leaf_drivers = collections.Counter(row["driver_kind"] for row in leaves)
        print("  leaf drivers: " + ", ".join(f"{count} {kind}" for kind, count in leaf_drivers.most_common()))

        # wire, ungated trunk against gated branches
        for part, rows in (("ungated trunk", [r for r in members if r["gates_above"] == 0]),
                           ("gated branches", [r for r in members if r["gates_above"] > 0])):
            if routed is not None:
                layers = collections.Counter()
                for row in rows:
                    layers.update(routed.get(row["net"], {}))
                total = sum(layers.values())
                split = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items()))
                print(f"  {part}: {len(rows)} nets, routed wire {total:.0f} um ({split})")
            else:
                total = sum(spanning_length([row["driver_xy"]] + [load[3] for load in row["loads"]]) for row in rows)
                print(f"  {part}: {len(rows)} nets, estimated wire {total:.0f} um (spanning trees over the pins)")

        # latency at the sampled register of each leaf
        times = [sum(arrivals[row["net"]]) / 2 for row in leaves if row["net"] in arrivals]
        if times:
            print(f"  leaf latency at ss: {len(times)} leaves, min {min(times):.1f} mean {statistics.mean(times):.1f} "
                  f"max {max(times):.1f} ps")

        # clock gates against the sinks they reach
        offsets = []
        for row in gates:
            found = sinks(row["net"])
            if not found:
                continue
            cx = statistics.mean(xy[0] for kind, xy in found)
            cy = statistics.mean(xy[1] for kind, xy in found)
            gx, gy = row["driver_xy"]
            xs = [xy[0] for kind, xy in found]
            ys = [xy[1] for kind, xy in found]
            offsets.append((abs(gx - cx) + abs(gy - cy), max(xs) - min(xs) + max(ys) - min(ys), len(found),
                            sum(1 for kind, inst, pin, xy in row["loads"] if kind in ("buffer", "inverter")), row))
        if offsets:
            distances = [item[0] for item in offsets]
            print(f"  gates against their sinks' centre (dx + dy): median {statistics.median(distances):.1f}, "
                  f"90% {percentile(distances, 0.9):.1f}, max {max(distances):.1f} um; "
                  f"{sum(1 for item in offsets if item[3] > 0)} gates drive buffers")
            for distance, span, count, fanout_buffers, row in sorted(offsets, key=lambda item: -item[0] * item[2])[:8]:
                print(f"    {row['driver']}: {count} sinks over {span:.0f} um, {distance:.1f} um from their centre, "
                      f"{fanout_buffers} buffers below")

        # power of the tree's cells
        if power is not None:
            parts = collections.Counter()
            for row in buffers:
                part = "ungated buffers" if row["gates_above"] == 0 else "gated buffers"
                parts[part] += power.get(row["driver"], 0.0)
            for row in gates:
                parts["clock gates"] += power.get(row["driver"], 0.0)
            print("  power, mW: " + ", ".join(f"{part} {value:.3f}" for part, value in parts.items()))

    if arguments.latency:
        for line in open(arguments.latency):
            if "TREE latency" in line:
                print(line.split("TREE ", 1)[1].strip())


if __name__ == "__main__":
    main()
