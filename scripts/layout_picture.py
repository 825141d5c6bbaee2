import argparse
import collections
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

# Every live gate drives or reads a named register, an SRAM or a port, so only tie cells and
# buffers between two ports may stay outside all units. The bound is a tenth of the smallest
# unit's share (ring and configuration, 1.9% of the cells), so no unit's colour can be off by
# more than that. A larger share means that names or nets were lost.
UNKNOWN_SHARE_MAX = 0.002

# classes drawn, with the instance names that place a cell in each unit
SRAMS, CLOCK_TREE, UNKNOWN = 0, 5, 6
classes = [
    ("line buffer and offset SRAMs", None, "#8c8c8c"),
    ("window unit", r"u_window\.", "#3b6fd4"),
    ("lanes", r"g_lane\[\d+\]\.", "#3aa655"),
    ("input, sequencer, output and line buffer", r"u_(input|sequencer|output|linebuf)\.", "#e08a1e"),
    ("ring and configuration", r"u_ring_config\.", "#9b4fc4"),
    ("clock tree", None, "#d9d9d9"),
    ("unit unknown", None, "#000000"),
]
ways = ["by name", "through nets", "clock tree", "unknown"]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
ADDED_COLOR = "#e4002b"
WIRE_COLOR = "#000000"
FADE = 0.75

Cell = collections.namedtuple("Cell", "name master x y orient")


def read_lefs(paths):
    macros = {"size": {}, "direction": {}, "clock": set(), "block": set()}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                macros["size"][macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                macros["block"].add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros["direction"][macro, pin] = words[1]
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                macros["clock"].add((macro, pin))
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return macros


def read_def(path):
    text = open(path).read()
    design = {"text": text}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
    design["die"] = [float(value) / design["units"] for value in corners]

    # components, with an independent count of the placed ones
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    design["declared"] = int(re.compile(r"\nCOMPONENTS (\d+)").match(text, start).group(1))
    design["cells"] = []
    design["unplaced"] = design["statements"] = 0
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in re.compile(r"\n\s*- (\S+) (\S+)([^;]*);").finditer(text, start, end):
        design["statements"] += 1
        name, master, rest = match.groups()
        if master.startswith(PHYSICAL):
            continue
        place = placement.search(rest)
        if not place:
            design["unplaced"] += 1
            continue
        design["cells"].append(Cell(name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    physical_placed = len(re.findall(r"\n\s*- \S+ (?:%s)\S*[^;]*\+ (?:PLACED|FIXED)" % "|".join(PHYSICAL), text[start:end]))
    design["placed"] = len(re.findall(r"\+ (?:PLACED|FIXED) \(", text[start:end])) - physical_placed

    # nets, with their connections and the offset of each statement for the routing
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    design["nets"] = []
    for match in re.compile(r"\n\s*- (\S+)([^;+]*)(?:\+ USE (\w+))?").finditer(text, start, end):
        design["nets"].append((match.group(1), match.group(2), match.group(3), match.start()))
    return design


def assign_units(design, macros):
    cells = design["cells"]
    count = len(cells)
    index = {cell.name: number for number, cell in enumerate(cells)}
    patterns = [re.compile(pattern) if pattern else None for _, pattern, _ in classes]

    # signal graph without the clock nets
    loads_of = [[] for _ in range(count)]
    drivers_of = [[] for _ in range(count)]
    clock_driver = [False] * count
    terminal = re.compile(r"\( (\S+) (\S+) \)")
    for _, connections, use, _ in design["nets"]:
        drivers, loads = [], []
        clock = use == "CLOCK"
        for instance, pin in terminal.findall(connections):
            number = index.get(instance)
            if number is None:
                continue
            master = cells[number].master
            clock = clock or (master, pin) in macros["clock"]
            direction = macros["direction"].get((master, pin), "INPUT")
            if direction in ("OUTPUT", "INOUT"):
                drivers.append(number)
            if direction != "OUTPUT":
                loads.append(number)
        if clock:
            for number in drivers:
                clock_driver[number] = True
            continue
        for number in drivers:
            loads_of[number].extend(load for load in loads if load != number)
        for number in loads:
            drivers_of[number].extend(driver for driver in drivers if driver != number)

    # units by own name, SRAMs by master, clock tree by the nets driven
    label = [-1] * count
    shown = [UNKNOWN] * count
    how = ["unknown"] * count
    for number, cell in enumerate(cells):
        plain = cell.name.replace("\\", "")
        unit = next((unit for unit, pattern in enumerate(patterns) if pattern and pattern.match(plain)), -1)
        if unit >= 0:
            label[number], shown[number], how[number] = unit, unit, "by name"
        if cell.master in macros["block"]:
            shown[number], how[number] = SRAMS, "by name"
        elif how[number] == "unknown" and clock_driver[number]:
            shown[number], how[number] = CLOCK_TREE, "clock tree"

    # A gate takes the unit that most of its nearest labelled loads have, so logic goes with
    # the registers it feeds. Gates that feed no unit (output paths, scan ends) then take
    # their drivers' unit, and the two passes repeat until nothing changes.
    def spread(votes_of, voters_of):
        fresh = [number for number in range(count) if label[number] >= 0]
        taken = 0
        while fresh:
            candidates = {voter for number in fresh for voter in voters_of[number]
                          if label[voter] < 0 and how[voter] == "unknown"}
            decided = {}
            for number in candidates:
                tally = collections.Counter(label[voter] for voter in votes_of[number] if label[voter] >= 0)
                if tally:
                    decided[number] = max(tally, key=lambda unit: (tally[unit], -unit))
            for number, unit in decided.items():
                label[number] = unit
                shown[number] = unit
                how[number] = "through nets"
            taken += len(decided)
            fresh = list(decided)
        return taken

    while spread(loads_of, drivers_of) + spread(drivers_of, loads_of):
        pass
    return shown, how


def read_changes(path):
    changes = {"added": [], "removed": [], "rerouted": []}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if not line.strip() or line.startswith("#"):
            continue
        if fields[0] in ("added", "removed") and len(fields) == 3:
            changes[fields[0]].append((fields[1].replace("\\", ""), fields[2]))
        elif fields[0] == "rerouted" and len(fields) == 2:
            changes["rerouted"].append(fields[1].replace("\\", ""))
        else:
            sys.exit(f"{path}:{number}: expected added, removed or rerouted with tab-separated fields")
    return changes


def route_segments(statement, units_per_micron):
    segments = []
    routing = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    for piece in re.split(r"\bNEW\b", routing):
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments.append((x1 / units_per_micron, y1 / units_per_micron, x2 / units_per_micron, y2 / units_per_micron))
    return segments


def color(hex_text, fade=0.0):
    value = int(hex_text[1:], 16)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(channel + (255 - channel) * fade) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells of a DEF coloured by unit.")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--changes", help="TSV of added and removed cells and rerouted nets to mark")
    arguments = parser.parse_args()
    width = int(os.environ.get("LAYOUT_WIDTH", "360"))

    macros = read_lefs(arguments.lefs)
    design = read_def(arguments.def_path)
    cells = design["cells"]
    shown, how = assign_units(design, macros)
    failures = []
    lines = [f"generated by scripts/layout_picture.py from {arguments.def_path}"]

    def report(name, passed, text):
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failures.append(name)

    # count table
    drawn = [number for number, cell in enumerate(cells) if cell.master in macros["size"]]
    table = collections.Counter((shown[number], how[number]) for number in drawn)
    lines.append("")
    lines.append(f"{'placed cells':<42}" + "".join(f"{way:>14}" for way in ways) + f"{'total':>10}{'share':>8}")
    for unit, (title, _, _) in enumerate(classes):
        total = sum(table[unit, way] for way in ways)
        lines.append(f"{title:<42}" + "".join(f"{table[unit, way]:>14,}" for way in ways)
                     + f"{total:>10,}{total / max(len(drawn), 1):>8.1%}")
    lines.append(f"{'total':<42}" + "".join(f"{sum(table[unit, way] for unit in range(len(classes))):>14,}" for way in ways)
                 + f"{len(drawn):>10,}")
    lines.append("")

    # checks
    placed = design["placed"]
    unknown = sum(table[UNKNOWN, way] for way in ways)
    report("picture_unknown", unknown <= UNKNOWN_SHARE_MAX * placed,
           f"{unknown} of {placed} placed cells ({unknown / max(placed, 1):.2%}) in no unit, "
           f"at most {UNKNOWN_SHARE_MAX:.1%}")
    missing = collections.Counter(cell.master for cell in cells if cell.master not in macros["size"])
    text = f"{len(drawn)} cells in the table, {placed} placed in the DEF (fill, decap and tap aside)"
    if missing:
        text += ", not in the LEFs: " + ", ".join(f"{master} {number}" for master, number in sorted(missing.items()))
    if design["unplaced"]:
        text += f", {design['unplaced']} cells unplaced"
    if design["statements"] != design["declared"]:
        text += f", {design['statements']} components read of {design['declared']} declared"
    report("picture_count", len(drawn) == placed and design["statements"] == design["declared"], text)

    # changes to mark
    changes = read_changes(arguments.changes) if arguments.changes else None
    added, wires = set(), []
    if changes:
        plain_index = {cell.name.replace("\\", ""): number for number, cell in enumerate(cells)}
        wrong = [f"{name} ({master}) not in the layout" for name, master in changes["added"] if name not in plain_index]
        wrong += [f"{name} is {cells[plain_index[name]].master}, not {master}" for name, master in changes["added"]
                  if name in plain_index and cells[plain_index[name]].master != master]
        wrong += [f"removed {name} still in the layout" for name, _ in changes["removed"] if name in plain_index]
        added = {plain_index[name] for name, _ in changes["added"] if name in plain_index}
        offsets = {name.replace("\\", ""): offset for name, _, _, offset in design["nets"]}
        text = design["text"]
        for net in changes["rerouted"]:
            if net not in offsets:
                wrong.append(f"rerouted net {net} not in the layout")
                continue
            segments = route_segments(text[offsets[net]:text.index(";", offsets[net])], design["units"])
            if not segments:
                wrong.append(f"rerouted net {net} has no routing")
            wires.extend(segments)
        wire_length = sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in wires)
        report("picture_changes", not wrong,
               f"{len(changes['added'])} added, {len(changes['removed'])} removed, "
               f"{len(changes['rerouted'])} rerouted ({wire_length:.1f} um of wire)"
               + ("" if not wrong else ", " + "; ".join(wrong[:10])))

    # shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ilf")
    die = design["die"]
    layers = [layout.layer(number + 1, 0) for number in range(len(classes))]
    outline = layout.layer(100, 0)
    wire_layer = layout.layer(101, 0)
    added_layer = layout.layer(102, 0)
    legend_layer = layout.layer(103, 0)
    top.shapes(outline).insert(db.DBox(*die))
    pixel = (die[2] - die[0]) / width
    markers = db.Region()
    for number in drawn:
        cell = cells[number]
        w, h = macros["size"][cell.master]
        if cell.orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = cell.x / design["units"]
        bottom = cell.y / design["units"]
        box = db.DBox(left, bottom, left + w, bottom + h)
        if number in added:
            # markers of at least five pixels, so that single cells show at full block size
            size = max(w, h, 5 * pixel)
            box = db.DBox(box.center().x - size / 2, box.center().y - size / 2,
                          box.center().x + size / 2, box.center().y + size / 2)
            markers.insert(box.to_itype(layout.dbu))
        else:
            top.shapes(layers[shown[number]]).insert(box)
    # merged, so that a cluster of added cells shows as one patch with one frame
    top.shapes(added_layer).insert(markers.merged())
    for x1, y1, x2, y2 in wires:
        top.shapes(wire_layer).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(pixel / 4))

    # legend of the changes below the die
    if changes:
        generator = db.TextGenerator.default_generator()
        size = 11 * pixel
        rows = [(added_layer, f"added cells {len(changes['added'])}"),
                (wire_layer, f"rerouted nets {len(changes['rerouted'])}, {wire_length:.0f} um"),
                (None, f"removed cells {len(changes['removed'])}, not shown"),
                ("units", "other cells faded by unit")]
        for row, (swatch, caption) in enumerate(rows):
            baseline = die[1] - (row + 1) * 1.6 * size
            if swatch == "units":
                for unit in range(len(classes) - 1):
                    top.shapes(layers[unit]).insert(db.DBox(die[0] + unit * size / 3, baseline,
                                                            die[0] + (unit + 1) * size / 3, baseline + size))
            elif swatch is not None:
                top.shapes(swatch).insert(db.DBox(die[0], baseline, die[0] + size * (1 if swatch == added_layer else 2),
                                                  baseline + (size if swatch == added_layer else size / 4)))
            glyphs = generator.text(caption, layout.dbu, size / generator.dheight())
            top.shapes(legend_layer).insert(glyphs.moved(round((die[0] + 2.5 * size) / layout.dbu), round(baseline / layout.dbu)))

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(source, fill, frame=None, width=1, dither=0, transparent=False, name=""):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = transparent
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    # layers listed last are drawn on top
    for number, (title, _, hex_text) in enumerate(classes):
        add_layer(f"{number + 1}/0", color(hex_text, FADE if changes else 0.0), name=title)
    if changes:
        add_layer("101/0", color(WIRE_COLOR), name="rerouted nets")
        add_layer("102/0", color(ADDED_COLOR), frame=0x000000, name="added cells")
        add_layer("103/0", 0x000000, name="legend")
    add_layer("100/0", 0xffffff, frame=0x000000, dither=1, transparent=True)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(arguments.png, width, int(width * box.height() / box.width()))

    summary = os.path.splitext(arguments.png)[0] + ".txt"
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
