import argparse
import collections
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay
from layout_picture import color, read_def, read_lefs, route_segments

CLOCK = "clk"
RING_CLOCK = "ring_clk"
TRUNK, GATED, RING = "trunk", "gated", "ring"
colors = {
    TRUNK: "#d62728",
    GATED: "#9cc3e6",
    RING: "#9b4fc4",
    "gate": "#1a1a1a",
    "sram": "#bdbdbd",
    "core": "#8c8c8c",
}


def fail(text):
    sys.exit(f"clock tree picture: {text}")


def read_pins(text, units):
    pins = {}
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    for match in re.compile(r"\n\s*- (\S+)([^;]*);").finditer(text, start, end):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(2))
        if place:
            pins[match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return pins


def read_core(text, units, die):
    rows = [(int(x), int(y)) for x, y in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) ", text)]
    if not rows:
        return None
    left = min(x for x, _ in rows) / units
    bottoms = sorted({y for _, y in rows})
    pitch = min((upper - lower for lower, upper in zip(bottoms, bottoms[1:])), default=0)
    # the rows of the routed DEF stop at 933 sites, well short of the placed cells, so the
    # core is taken as the die less the rows' left margin on both sides
    return (left, bottoms[0] / units, die[2] - (left - die[0]), (bottoms[-1] + pitch) / units)


def trace(root, nets, cells, macros):
    terminal = re.compile(r"\( (\S+) (\S+) \)")
    index = {cell.name: cell for cell in cells}
    loads_of, outputs_of = {}, collections.defaultdict(list)
    for name, connections, _, offset in nets:
        loads = []
        for instance, pin in terminal.findall(connections):
            cell = index.get(instance)
            if cell is None or not cell.master.startswith(("BUF", "ICG")):
                continue
            if macros["direction"].get((cell.master, pin)) == "OUTPUT":
                outputs_of[instance].append((name, offset))
            elif cell.master.startswith("BUF") or (cell.master, pin) in macros["clock"]:
                loads.append(cell)
        loads_of[name] = (loads, offset)

    # walk down from the port, through buffers and gates only
    start = next((name for name, connections, _, _ in nets if f"( PIN {root} )" in connections), None)
    if start is None:
        return None, [], []
    kinds = {start: TRUNK}
    offsets = {start: loads_of[start][1]}
    gates = []
    queue = [start]
    while queue:
        net = queue.pop()
        for cell in loads_of[net][0]:
            below = kinds[net]
            if cell.master.startswith("ICG"):
                below = GATED
                gates.append(cell)
            for name, offset in outputs_of[cell.name]:
                if name not in kinds:
                    kinds[name] = below
                    offsets[name] = offset
                    queue.append(name)
    return start, [(name, kinds[name], offsets[name]) for name in kinds], gates


def main():
    parser = argparse.ArgumentParser(description="Draws the routed clock tree of a DEF.")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    width = int(os.environ.get("LAYOUT_WIDTH", "450"))

    macros = read_lefs(arguments.lefs)
    design = read_def(arguments.def_path)
    text, units, die = design["text"], design["units"], design["die"]
    cells = design["cells"]
    pins = read_pins(text, units)
    core = read_core(text, units, die)

    # clock networks
    start, tree, gates = trace(CLOCK, design["nets"], cells, macros)
    if start is None:
        fail(f"{arguments.def_path} has no net on the {CLOCK} pin")
    _, ring_tree, ring_gates = trace(RING_CLOCK, design["nets"], cells, macros)

    def routing(offset):
        return route_segments(text[offset:text.index(";", offset)], units)

    wires = {TRUNK: [], GATED: [], RING: []}
    counts = collections.Counter()
    for _, kind, offset in tree:
        wires[kind].extend(routing(offset))
        counts[kind] += 1
    for _, _, offset in ring_tree:
        wires[RING].extend(routing(offset))

    def length(segments):
        return sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in segments)

    if not wires[TRUNK] and not wires[GATED]:
        fail(f"{arguments.def_path} has no routed wire on the {len(tree)} nets of the {CLOCK} tree")
    if not gates:
        fail(f"{arguments.def_path} has no clock gate on the {CLOCK} tree ({len(tree)} nets)")
    trunk_length = length(wires[TRUNK])
    summary = (f"clock tree picture: {counts[TRUNK]} trunk nets, {counts[GATED]} gated nets, "
               f"{len(gates)} gates, {trunk_length:.0f} um of trunk wire")

    # shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ilf")
    names = ["sram", GATED, RING, TRUNK, "gate", "pin", "core", "die", "legend"]
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(names)}
    pixel = (die[2] - die[0]) / width
    top.shapes(layers["die"]).insert(db.DBox(*die))
    if core:
        top.shapes(layers["core"]).insert(db.DBox(*core))

    for cell in cells:
        if cell.master in macros["block"]:
            w, h = macros["size"][cell.master]
            if cell.orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            left, bottom = cell.x / units, cell.y / units
            top.shapes(layers["sram"]).insert(db.DBox(left, bottom, left + w, bottom + h))

    half_widths = {TRUNK: 0.9 * pixel, GATED: 0.35 * pixel, RING: 0.5 * pixel}
    for kind, segments in wires.items():
        region = db.Region()
        for x1, y1, x2, y2 in segments:
            box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(half_widths[kind])
            region.insert(box.to_itype(layout.dbu))
        top.shapes(layers[kind]).insert(region.merged())

    def mark(layer, x, y, size):
        top.shapes(layer).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    for cell in gates + ring_gates:
        w, h = macros["size"].get(cell.master, (0.0, 0.0))
        mark(layers["gate"], cell.x / units + w / 2, cell.y / units + h / 2, 3 * pixel)

    # pin marker pushed inside the die edge nearest the pin
    pin_size = 7 * pixel
    if CLOCK in pins:
        x, y = pins[CLOCK]
        x = min(max(x, die[0] + pin_size / 2), die[2] - pin_size / 2)
        y = min(max(y, die[1] + pin_size / 2), die[3] - pin_size / 2)
        mark(layers["pin"], x, y, pin_size)

    # legend below the die
    generator = db.TextGenerator.default_generator()
    size = 11 * pixel
    rows = [
        (TRUNK, f"{CLOCK} trunk, {counts[TRUNK]} nets, {trunk_length:.0f} um"),
        (GATED, f"gated {CLOCK} nets, {counts[GATED]}"),
        ("gate", f"clock gates, {len(gates)} on {CLOCK}" + (f", {len(ring_gates)} on {RING_CLOCK}" if ring_gates else "")),
        (RING, f"{RING_CLOCK} tree, {len(ring_tree)} nets") if ring_tree else None,
        ("pin", f"{CLOCK} pin"),
        ("sram", "SRAM macros"),
    ]
    rows = [row for row in rows if row]
    for number, (swatch, caption) in enumerate(rows):
        baseline = die[1] - (number + 1) * 1.6 * size
        middle = baseline + size / 2
        if swatch in wires:
            top.shapes(layers[swatch]).insert(db.DBox(die[0], middle - half_widths[swatch],
                                                      die[0] + 2 * size, middle + half_widths[swatch]))
        elif swatch == "gate":
            mark(layers[swatch], die[0] + size, middle, 3 * pixel)
        elif swatch == "pin":
            mark(layers[swatch], die[0] + size, middle, pin_size)
        else:
            top.shapes(layers[swatch]).insert(db.DBox(die[0], baseline, die[0] + 2 * size, baseline + size))
        glyphs = generator.text(caption, layout.dbu, size / generator.dheight())
        top.shapes(layers["legend"]).insert(glyphs.moved(round((die[0] + 2.5 * size) / layout.dbu),
                                                         round(baseline / layout.dbu)))

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(name, fill, frame=None, hollow=False):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = 1 if hollow else 0
        properties.transparent = hollow
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    # layers listed last are drawn on top
    add_layer("sram", color(colors["sram"]))
    add_layer(GATED, color(colors[GATED]))
    add_layer(RING, color(colors[RING]))
    add_layer(TRUNK, color(colors[TRUNK]))
    add_layer("gate", color(colors["gate"]))
    add_layer("pin", color(colors[TRUNK]), frame=0x000000)
    add_layer("core", 0xffffff, frame=color(colors["core"]), hollow=True)
    add_layer("die", 0xffffff, frame=0x000000, hollow=True)
    add_layer("legend", 0x000000)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(arguments.png, width, int(width * box.height() / box.width()))
    print(summary)


if __name__ == "__main__":
    main()
