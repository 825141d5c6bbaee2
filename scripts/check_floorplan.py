#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py PLACED.def flow/settings.tcl constraints/pin_order.txt [scan_chains.txt]

Each target prints PASS or FAIL with its figures, and the exit code is 1 if any fails.
The utilization of cells, taps and macros over the core starts at the specification's 63%,
and placement repair may raise it to at most 72%.
"""
import glob
import os
import re
import sys

UTILIZATION_CEILING = 0.72
SIGNAL_TOP_LAYER = 7
# Supply runs on the M1 and M2 rails and the M8 and M9 straps. On the signal layers it
# may only bridge a stack to a pin or rail nearby, within a few um and a small total.
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
SUPPLY_BRIDGE_MAX = 5.0
SUPPLY_SIGNAL_AREA_MAX = 1000.0
LANE_CHAINS = 7
ROW_HEIGHT = 0.27

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "rows": [], "special_layers": set(), "special_wires": []}
    section = None
    pin = None
    units = 1000.0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x / units, y / units, (x + count * step) / units, y / units + ROW_HEIGHT))
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            name = words[1].replace("\\", "")
            if placed:
                design["components"].append((name, words[2], int(placed.group(2)) / units,
                                             int(placed.group(3)) / units, placed.group(4)))
            else:
                design["components"].append((name, words[2], None, None, None))
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                design["pins"][pin] = {}
            elif words[:2] == ["+", "LAYER"] and pin:
                design["pins"][pin]["layer"] = words[2]
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed and pin:
                design["pins"][pin]["at"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
        elif section == "SPECIALNETS":
            # via stacks and their landing pads do not count as supply wires
            wire = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?"
            for layer, width, shape, x0, y0, x1, y1 in re.findall(wire, line):
                if int(width) > 0 and shape != "DRCFILL":
                    design["special_layers"].add(layer)
                    x1 = x0 if x1 in ("", "*") else x1
                    y1 = y0 if y1 in ("", "*") else y1
                    length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
                    design["special_wires"].append((layer, int(width) / units, length))
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_layers(settings, design):
    signal_top = settings["signal_layers"].split("-")[-1]
    straps = set(settings["strap_layers"].split())
    report("routing_layers", layer_number(signal_top) <= SIGNAL_TOP_LAYER and straps == {"M8", "M9"},
           f"signals up to {signal_top}, straps on {' '.join(sorted(straps))}")
    supply = {layer for layer in design["special_layers"] if layer.startswith("M")}
    report("supply_layers", supply <= SUPPLY_LAYERS | {f"M{n}" for n in range(3, SIGNAL_TOP_LAYER + 1)},
           f"supply wires on {' '.join(sorted(supply))}")
    bridges = [(layer, width, length) for layer, width, length in design["special_wires"]
               if layer not in SUPPLY_LAYERS]
    longest = max((length for _, _, length in bridges), default=0.0)
    area = sum(width * length for _, width, length in bridges)
    report("supply_on_signal_layers", longest <= SUPPLY_BRIDGE_MAX and area <= SUPPLY_SIGNAL_AREA_MAX,
           f"{len(bridges)} supply wires on signal layers, longest {longest:.2f} um (at most "
           f"{SUPPLY_BRIDGE_MAX:g}), {area:.0f} um2 in all (at most {SUPPLY_SIGNAL_AREA_MAX:g})")
    high = sorted(name for name, pin in design["pins"].items()
                  if "layer" in pin and layer_number(pin["layer"]) > SIGNAL_TOP_LAYER
                  and name not in ("VDD", "VSS"))
    report("pin_layers", not high, f"{len(high)} signal pins above M{SIGNAL_TOP_LAYER}" + (f", such as {high[0]}" if high else ""))


def check_utilization(settings, design, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, master, x, y, orient in design["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    share = used / core_area
    target = float(settings["utilization"])
    report("utilization", target == 0.63 and target <= share <= UTILIZATION_CEILING + 1e-9,
           f"{share:.1%} of {core_area:.0f} um2, outline set at {target:.0%}, ceiling {UTILIZATION_CEILING:.0%}")


def macro_boxes(design, sizes):
    boxes = {}
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (master, orient, (x, y, x + width, y + height))
    return boxes


def check_macros(settings, boxes, core):
    line_buffers = [(name, item) for name, item in boxes.items() if item[0] == settings["line_buffer_master"]]
    offsets = [(name, item) for name, item in boxes.items() if item[0] == settings["offset_master"]]
    report("macro_count", len(line_buffers) == 10 and len(offsets) == 6,
           f"{len(line_buffers)} line buffer and {len(offsets)} offset SRAMs")
    for bank, pattern, edge in (("luma", settings["luma_pattern"], 3), ("chroma", settings["chroma_pattern"], 1)):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        row = sorted((item[2][0], item[1], item[2]) for name, item in line_buffers if regex.match(name))
        orientations = [orient for x, orient, box in row]
        on_edge = all(abs(box[edge] - core[edge]) < 0.5 for x, orient, box in row)
        report(f"{bank}_bank", orientations == ["N", "FN", "N", "FN", "N"] and on_edge,
               f"orientations west to east {' '.join(orientations)}, on the {'north' if edge == 3 else 'south'} edge: {on_edge}")
    east = all(orient == "N" for name, (master, orient, box) in offsets)
    columns = sorted({round(box[0], 3) for name, (master, orient, box) in offsets})
    flush = bool(offsets) and max(box[2] for name, (master, orient, box) in offsets) > core[2] - 0.5
    report("offset_srams", east and len(columns) == 2 and flush,
           f"all R0 {east}, {len(columns)} columns, east column on the core edge {flush}")


def check_keepouts(settings, design, sizes, boxes):
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for master, orient, box in boxes.values()]
    items = list(boxes.values())
    for master, orient, box in items:
        for other_master, other_orient, other in items:
            gap = other[0] - box[2]
            if 0 <= gap <= channel and abs(other[1] - box[1]) < 0.01:
                keepouts.append((box[2], box[1], other[0], min(box[3], other[3])))
    intruders = []
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fakeram") or x is None:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        if any(overlaps(cell, keepout) for keepout in keepouts):
            intruders.append(name)
    report("keepouts", not intruders, f"{len(intruders)} cells in macro halos or pin channels" +
           (f", such as {intruders[0]}" if intruders else ""))


def check_pins(design, order_path):
    expected = {"west": [], "south": []}
    for line in open(order_path):
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            expected[edge].append(name)
    x_low, y_low, x_high, y_high = design["die"]
    found = {"west": [], "south": [], "north": [], "east": []}
    unplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if "at" not in pin:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        found[min(distances, key=distances.get)].append((name, x, y))
    wrong_side = [name for edge, pins in found.items() for name, x, y in pins
                  if name not in expected.get(edge, [])]
    report("pin_sides", not wrong_side and not unplaced,
           f"{len(wrong_side)} pins on the wrong edge, {len(unplaced)} unplaced" +
           (f", such as {(wrong_side + unplaced)[0]}" if wrong_side or unplaced else ""))
    west = [name for name, x, y in sorted(found["west"], key=lambda pin: -pin[2])]
    south = [name for name, x, y in sorted(found["south"], key=lambda pin: pin[1])]
    mismatch = [(edge, index, want, have) for edge, have_list in (("west", west), ("south", south))
                for index, (want, have) in enumerate(zip(expected[edge], have_list)) if want != have]
    counts = len(west) == len(expected["west"]) and len(south) == len(expected["south"])
    text = f"{len(mismatch)} pins out of order"
    if mismatch:
        edge, index, want, have = mismatch[0]
        text += f", first on the {edge} edge at place {index}: {have} where {want} belongs"
    report("pin_order", not mismatch and counts, text)


def check_scan(design, chain_path):
    flops = {name for name, master, x, y, orient in design["components"] if master.startswith("SDF")}
    plain = [name for name, master, x, y, orient in design["components"] if re.match(r"DFF|DHL|DLL", master)]
    report("scan_flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain flops" +
           (f", such as {plain[0]}" if plain else ""))
    if not chain_path or not os.path.exists(chain_path):
        report("scan_chains", False, f"no chain list at {chain_path}: the chains are not stitched")
        return
    chains = {}
    chained = []
    current = None
    for line in open(chain_path):
        match = re.match(r"chain (\d+) clock (\S+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = match.group(2)
        elif line.startswith("  ") and current is not None:
            chained.append(line.strip().replace("\\", ""))
    clocks_right = sorted(chains) == list(range(8)) and all(
        chains[index] == ("clk" if index < LANE_CHAINS else "ring_clk") for index in chains)
    missing = flops - set(chained)
    twice = len(chained) - len(set(chained))
    report("scan_chains", clocks_right and not missing and not twice,
           f"{len(chains)} chains, clocks {' '.join(chains[index] for index in sorted(chains))}, "
           f"{len(missing)} scan flops outside a chain, {twice} listed twice")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    settings = read_settings(sys.argv[2])
    design = read_def(sys.argv[1])
    sizes = read_lef_sizes()
    rows = design["rows"]
    core = tuple(function(row[index] for row in rows) for function, index in ((min, 0), (min, 1), (max, 2), (max, 3)))
    boxes = macro_boxes(design, sizes)
    check_utilization(settings, design, sizes, core)
    check_macros(settings, boxes, core)
    check_keepouts(settings, design, sizes, boxes)
    check_pins(design, sys.argv[3])
    check_layers(settings, design)
    check_scan(design, sys.argv[4] if len(sys.argv) == 5 else None)
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
