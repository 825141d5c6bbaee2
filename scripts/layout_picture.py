import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_path, png = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]
width = int(os.environ.get("LAYOUT_WIDTH", "360"))

# unit of each instance by its hierarchical name
units = [
    ("line buffer and offset SRAMs", r"^fakeram", "#8c8c8c"),
    ("window unit", r"^u_window", "#3b6fd4"),
    ("lanes", r"^g_lane", "#3aa655"),
    ("input, sequencer, output", r"^u_(input|sequencer|output|linebuf)", "#e08a1e"),
    ("ring and configuration", r"^u_ring_config", "#9b4fc4"),
    ("clock tree, repair and other cells", r".", "#d9d9d9"),
]

sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ilf")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
outline = layout.layer(100, 0)

text = open(def_path).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
top.shapes(outline).insert(db.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
for name, master, x, y, orient in pattern.findall(components):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    name = name.replace("\\", "")
    index = next(i for i, unit in enumerate(units) if re.search(unit[1], master if unit[1].startswith("^fakeram") else name))
    left = float(x) / units_per_micron
    bottom = float(y) / units_per_micron
    top.shapes(layers[index]).insert(db.DBox(left, bottom, left + w, bottom + h))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, unit in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(unit[2][1:], 16)
    properties.frame_color = int(unit[2][1:], 16)
    properties.dither_pattern = 0
    properties.name = unit[0]
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.fill_color = 0xffffff
frame.dither_pattern = 1
frame.transparent = True
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png, width, height)
