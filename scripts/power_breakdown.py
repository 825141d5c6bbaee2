#!/usr/bin/env python3
"""Standard-cell power of sign-off power runs split by unit and by kind.

Each run folder is read by scripts/power_breakdown.tcl in OpenROAD, which gives
every instance's power and, for flip-flops, the part drawn by clock edges alone.
Logic is counted with the unit of the registers that it feeds, and a clock
buffer with the unit that holds nearly all of the sinks below it."""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

UNITS = [
    ("row storage", r"u_window\.u_(luma|chroma)_store\."),
    ("rows above", r"u_window\.u_above\."),
    ("column buffer", r"u_window\.u_column\."),
    ("lane window registers", r"u_window\.u_region\.g_lane"),
    ("held columns", r"u_window\.u_region\."),
    ("line-buffer reader and writer", r"u_window\.u_(luma|chroma)_(reader|writer)\.|u_linebuf\."),
    ("window read and control", r"u_window\."),
    ("bilateral", r"g_lane\[\d\]\.u_lane\.u_(bilateral|bif_gate)"),
    ("SAO", r"g_lane\[\d\]\.u_lane\.u_(sao|sao_gate)\b"),
    ("CC-SAO", r"g_lane\[\d\]\.u_lane\.u_(ccsao|ccsao_gate)\b"),
    ("lane pipeline", r"g_lane\[\d\]\."),
    ("merge and output", r"u_(merge|output)\b"),
    ("sequencer and input", r"u_(sequencer|input)\b"),
    ("ring and configuration", r"u_ring"),
]
KINDS = ["clock tree buffers", "clock gates", "flip-flop clock pins", "flip-flop data",
         "logic", "hold buffers", "leakage"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CLOCK_PINS = {"CLK", "clk"}


def fail(text):
    print(f"FAIL power_breakdown: {text}")
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "resets and other"


def read_netlist(path):
    """Instance cell and pin nets of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
    instances = {}
    for match in instance_re.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in pin_re.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances


def is_register(cell):
    return bool(re.match(r"(S?DFF|SDF|DHL|DLL|ICG|fakeram)", cell))


def attribute(instances):
    """Unit of every instance: sequential cells by name, logic forward to the registers it feeds."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append(name)
    units = {}

    def forward(name):
        # iterative walk to the first registers
        stack, seen, votes = [name], {name}, collections.Counter()
        while stack:
            current = stack.pop()
            cell, pins = instances[current]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if is_register(instances[load][0]):
                        votes[unit_of(load)] += 1
                    elif len(seen) < 2000:
                        stack.append(load)
        return votes.most_common(1)[0][0] if votes else "ports"

    for name, (cell, pins) in instances.items():
        if is_register(cell) or name.startswith("clkbuf") or name.startswith("clkload"):
            units[name] = unit_of(name)
        else:
            units[name] = forward(name)
    return units, loads


def clock_units(instances, loads):
    """Unit of each clock buffer from the sinks below it, or the shared trunk."""
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        counts = collections.Counter()
        below[name] = counts
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load in loads.get(net, []):
                load_cell, load_pins = instances[load]
                if load.startswith("clkbuf") or load.startswith("clkload"):
                    counts.update(sinks(load))
                elif is_register(load_cell):
                    counts[unit_of(load)] += 1
        return counts

    result = {}
    for name in instances:
        if not (name.startswith("clkbuf") or name.startswith("clkload")):
            continue
        counts = sinks(name)
        total = sum(counts.values())
        unit, most = counts.most_common(1)[0] if counts else ("clock trunk", 0)
        result[name] = unit if total and most >= 0.9 * total else "clock trunk"
    return result


def start_tcl(run, libraries, table, log):
    environment = dict(os.environ, BREAKDOWN_RUN=run, BREAKDOWN_LIBS=" ".join(libraries),
                       BREAKDOWN_OUT=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    output = open(log, "w")
    return subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                            env=environment, stdout=output, stderr=subprocess.STDOUT)


def read_table(path):
    rows = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path} is empty")
    return rows


def split(rows, instances, units, clocks):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in rows.items():
        cell = row["cell"]
        if cell.startswith("fakeram"):
            continue
        internal, switching, leakage = (float(row[key]) * 1e3 for key in
                                        ("internal_w", "switching_w", "leakage_w"))
        unit = clocks.get(name) or units.get(name)
        if unit is None:
            if name.startswith(("FILLER", "TAP", "PHY")):
                continue
            fail(f"{name} is in the power table but not in the netlist")
        table[unit]["leakage"] += leakage
        if name.startswith("clkbuf") or name.startswith("clkload"):
            table[unit]["clock tree buffers"] += internal + switching
        elif cell.startswith("ICG"):
            table[unit]["clock gates"] += internal + switching
        elif name.startswith("hold"):
            table[unit]["hold buffers"] += internal + switching
        elif row["clock_only_internal_w"]:
            clock = float(row["clock_only_internal_w"]) * 1e3
            table[unit]["flip-flop clock pins"] += clock
            table[unit]["flip-flop data"] += internal - clock + switching
        else:
            table[unit]["logic"] += internal + switching
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--libraries", nargs="+", required=True, help="standard-cell Liberty at TT")
    parser.add_argument("--work", required=True, help="folder for the split tables")
    parser.add_argument("--tables", action="store_true",
                        help="each run is NAME=TABLE, an instance table written before (power_estimate.tcl)")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of each sign-off power run")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    units, loads = attribute(instances)
    clocks = clock_units(instances, loads)
    os.makedirs(arguments.work, exist_ok=True)

    tables = {}
    if arguments.tables:
        for item in arguments.runs:
            name, _, table = item.partition("=")
            tables[name] = split(read_table(table), instances, units, clocks)

    # one OpenROAD session a run, side by side
    jobs = {}
    for item in ([] if arguments.tables else arguments.runs):
        name, _, folder = item.partition("=")
        table = os.path.join(arguments.work, f"{name}.tsv")
        log = os.path.join(arguments.work, f"{name}.log")
        jobs[name] = (start_tcl(folder, arguments.libraries, table, log), table, log, folder)
    for name, (job, table, log, folder) in jobs.items():
        if job.wait() != 0 or "BREAKDOWN " not in open(log).read():
            fail(f"the power split of {folder} did not finish, see {log}")
        tables[name] = split(read_table(table), instances, units, clocks)

    names = list(tables)
    all_units = sorted({unit for table in tables.values() for unit in table},
                       key=lambda unit: -sum(tables[names[0]][unit].values()))
    print("by unit, mW: " + ", ".join(names))
    for unit in all_units:
        figures = " ".join(f"{sum(tables[name][unit].values()):8.3f}" for name in names)
        print(f"  {unit:32s} {figures}")
    print("by kind, mW: " + ", ".join(names))
    for kind in KINDS:
        figures = " ".join(f"{sum(table[unit][kind] for unit in table):8.3f}" for table in tables.values())
        print(f"  {kind:32s} {figures}")
    totals = " ".join(f"{sum(sum(row.values()) for row in table.values()):8.3f}" for table in tables.values())
    print(f"  {'total':32s} {totals}")
    for name in names:
        print(f"{name} by unit and kind, mW: " + ", ".join(KINDS))
        for unit in all_units:
            figures = " ".join(f"{tables[name][unit][kind]:7.3f}" for kind in KINDS)
            print(f"  {unit:32s} {figures}")


if __name__ == "__main__":
    main()
