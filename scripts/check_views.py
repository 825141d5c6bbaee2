#!/usr/bin/env python3
"""Opens the block's hand-off views as the chip's integration would, and holds them to
the frozen pin order, the edges, the supply straps, the corners and the block's own timing.

usage: check_views.py --pin-order constraints/pin_order.txt [--views DIR] [--lef F]
         [--liberty MODE_CORNER=F ...] [--sdc MODE=F ...] [--netlist F] [--spef F] [--pins F] [--gds F]
         [--def F] [--kit-lib-dir DIR] [--sram-lib F ...] [--asynchronous PORT ...] [--compare] [--work DIR]

Each view given is checked, and --views gives all of them. Each check prints PASS or FAIL
with its figures, and the exit code is 1 if any fails or cannot run.
"""
import argparse
import concurrent.futures
import fnmatch
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

DESIGN = "ilf"
CLOCKS = ("clk", "ring_clk")
CORNERS = {"ss": ("SS", 0.63, 100.0), "ff": ("FF", 0.77, 0.0)}
MODES = ("func", "func_fast", "shift")
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
# an opening in an obstruction may reach this far from the pin that it frees
PIN_CLEARANCE = 0.2
# view against block, in ps: the same timer reads both, so only table lookup separates them
ARC_TOLERANCE = 5.0
# ports whose arcs are compared in each mode: inputs with their capture clock, outputs with their
# launch clock and load in fF
COMPARED_INPUTS = {
    "func": [("in_data[5]", "clk"), ("par_valid", "clk"), ("out_ready", "clk"), ("ring_in_data[3]", "ring_clk")],
    "shift": [("scan_in[0]", "clk"), ("scan_in[7]", "ring_clk"), ("in_data[5]", "clk"), ("ring_in_data[3]", "ring_clk")],
}
COMPARED_INPUTS["func_fast"] = COMPARED_INPUTS["func"]
COMPARED_OUTPUTS = {
    "func": [("out_data[9]", "clk", 5), ("in_ready", "clk", 5), ("ring_out_valid", "ring_clk", 10),
             ("scan_out[7]", "ring_clk", 10)],
    "shift": [("scan_out[0]", "clk", 10), ("scan_out[7]", "ring_clk", 10), ("out_data[9]", "clk", 5),
              ("ring_out_valid", "ring_clk", 10)],
}
COMPARED_OUTPUTS["func_fast"] = COMPARED_OUTPUTS["func"]
# the clock arc of the kit's clock gates, which OpenSTA turns off when SE is held at 1
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_timing_derate", "set_driving_cell", "set_input_transition",
    "set_load", "set_case_analysis", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_ideal_network", "set_dont_touch", "set_max_area",
}

failures = []


def report(name, passed, text, details=()):
    print(f"{'PASS' if passed else 'FAIL'} views {name}: {text}")
    for line in details[:10]:
        print(f"  {line}")
    if len(details) > 10:
        print(f"  ... {len(details) - 10} more")
    if not passed:
        failures.append(name)


def read_pin_order(path):
    order = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            order.append((words[0], words[1]))
    return order


# lef
def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None, "macro": None}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            lef["macro"] = words[1]
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in lef["pins"]:
            section = None
    return lef


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(area, rects):
    """Pieces of area that no rect covers, on the grid of the rects' edges."""
    xs = sorted({area[0], area[2]} | {min(max(value, area[0]), area[2]) for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({area[1], area[3]} | {min(max(value, area[1]), area[3]) for rect in rects for value in (rect[1], rect[3])})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        column = [rect for rect in rects if rect[0] <= x0 and rect[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 1e-6 or y1 - y0 < 1e-6:
                continue
            if not any(rect[1] <= y0 and rect[3] >= y1 for rect in column):
                holes.append((x0, y0, x1, y1))
    return holes


def read_def_supply(path):
    """M8 and M9 shapes of the supply nets, from the DEF's special wiring."""
    shapes = {}
    units = 1000.0
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "SPECIALNETS":
            section = "special"
        elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
            break
        elif section == "special":
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and match.group(1) in SUPPLY_LAYERS:
                width = int(match.group(2))
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                if y0 == y1:
                    rect = (min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
                else:
                    rect = (x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
                shapes.setdefault(net, set()).add((match.group(1), tuple(round(value / units, 3) for value in rect)))
    return shapes


def check_lef(path, order, directions, def_path):
    lef = read_lef(path)
    if lef["macro"] != DESIGN or not lef["size"]:
        report("lef", False, f"{path} has no macro {DESIGN} with a size")
        return
    width, height = lef["size"]
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # signal pins on their edges, in the frozen order
    wrong = []
    placed = {"west": [], "south": [], "east": [], "north": []}
    for edge, name in order:
        pin = signal.get(name)
        if not pin or not pin["shapes"]:
            wrong.append(f"{name}: no pin")
            continue
        layer, rect = pin["shapes"][0]
        touches = {"west": rect[0] == 0, "south": rect[1] == 0,
                   "east": abs(rect[2] - width) < 1e-4, "north": abs(rect[3] - height) < 1e-4}
        if not touches[edge]:
            wrong.append(f"{name}: {layer} {rect} is not on the {edge} edge")
            continue
        position = {"west": -rect[1], "south": rect[0], "east": -rect[1], "north": rect[0]}[edge]
        placed[edge].append((position, name))
        if directions and name in directions and pin["direction"] != directions[name]:
            wrong.append(f"{name}: {pin['direction']} in the LEF, {directions[name]} in the netlist")
    extra = sorted(set(signal) - {name for _, name in order})
    wrong += [f"{name}: not in the pin order" for name in extra]
    for edge in placed:
        expected = [name for side, name in order if side == edge and name in
                    {placed_name for _, placed_name in placed[edge]}]
        found = [name for _, name in sorted(placed[edge])]
        for index, (want, got) in enumerate(zip(expected, found)):
            if want != got:
                wrong.append(f"{edge} edge, place {index + 1}: {got} where the pin order has {want}")
                break
    counts = ", ".join(f"{len(placed[edge])} {edge}" for edge in placed if placed[edge])
    report("lef_pins", not wrong, f"{len(order)} ports in the pin order, {counts} on their edges in order"
           if not wrong else f"{len(wrong)} ports off their edge, out of order or unknown", wrong)

    # supply pins: the M8 and M9 straps, nothing else
    wrong = []
    supply_shapes = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            wrong.append(f"{name}: no pin with USE {use}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        supply_shapes[name] = {(layer, tuple(round(value, 3) for value in rect)) for layer, rect in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            wrong.append(f"{name}: pin shapes on {', '.join(sorted(layers)) or 'no layer'}, not on M8 and M9")
    if def_path and not wrong:
        straps = read_def_supply(def_path)
        for name in supply_shapes:
            missing = straps.get(name, set()) - supply_shapes[name]
            foreign = supply_shapes[name] - straps.get(name, set())
            if missing:
                wrong.append(f"{name}: {len(missing)} M8 or M9 straps of the layout are not pins, e.g. {sorted(missing)[0]}")
            if foreign:
                wrong.append(f"{name}: {len(foreign)} pin shapes are no strap of the layout, e.g. {sorted(foreign)[0]}")
    figures = ", ".join(f"{name} {len(shapes)} shapes" for name, shapes in supply_shapes.items())
    report("lef_supply", not wrong, f"VDD and VSS on M8 and M9 ({figures})"
           + (", equal to the layout's straps" if def_path else "") if not wrong else "supply pins wrong", wrong)

    # obstructions over M1 to M7 apart from the pins, and none over a pin
    wrong = []
    area = (0.0, 0.0, width, height)
    for layer in OBSTRUCTED_LAYERS:
        rects = lef["obs"].get(layer, [])
        pins = [rect for pin in lef["pins"].values() for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        freed = [(rect[0] - PIN_CLEARANCE, rect[1] - PIN_CLEARANCE, rect[2] + PIN_CLEARANCE, rect[3] + PIN_CLEARANCE)
                 for rect in pins]
        holes = [hole for hole in uncovered(area, rects) if not any(
            hole[0] >= free[0] and hole[1] >= free[1] and hole[2] <= free[2] and hole[3] <= free[3] for free in freed)]
        if not rects:
            wrong.append(f"{layer}: no obstruction")
        elif holes:
            wrong.append(f"{layer}: {len(holes)} openings away from any pin, e.g. {holes[0]}")
    for layer, rects in lef["obs"].items():
        for name, pin in lef["pins"].items():
            covered = [rect for pin_layer, rect in pin["shapes"] if pin_layer == layer
                       and any(overlaps(rect, obstruction) for obstruction in rects)]
            if covered:
                wrong.append(f"{layer}: obstruction over pin {name} at {covered[0]}")
    layers = ", ".join(sorted(lef["obs"], key=lambda name: (len(name), name)))
    report("lef_obstructions", not wrong, f"obstructions on {layers}, M1 to M7 closed but at the pins"
           if not wrong else "obstructions wrong", wrong)


# liberty
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            stack[-1]["attrs"][token] = value
            index += 3
            while index < len(tokens) and tokens[index] == ";":
                index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "name": arguments[0] if arguments else "", "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, arguments)
                index = close + 1
                while index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            index += 1
    return root


def groups(node, kind):
    return [group for group in node["groups"] if group["type"] == kind]


def liberty_pins(cell):
    pins = {}
    for pin in groups(cell, "pin"):
        pins[pin["name"]] = pin
    for bus in groups(cell, "bus"):
        for pin in groups(bus, "pin"):
            if "direction" not in pin["attrs"] and "direction" in bus["attrs"]:
                pin["attrs"]["direction"] = bus["attrs"]["direction"]
            pins[pin["name"]] = pin
    return pins


def first_value(timing, table):
    for group in groups(timing, table):
        values = group["attrs"].get("values")
        if values:
            return float(values[0].split(",")[0])
    return None


def clock_to_output(pin):
    delays = [first_value(timing, kind) for timing in groups(pin, "timing")
              if timing["attrs"].get("timing_type") == "rising_edge" for kind in ("cell_rise", "cell_fall")]
    delays = [delay for delay in delays if delay is not None]
    return max(delays) if delays else None


def check_liberty(mode, corner, path, order, directions, no_setup, no_hold, held):
    """held: the inputs that the mode's case analysis holds, which must have no arcs."""
    name = f"liberty_{mode}_{corner}"
    label, voltage, temperature = CORNERS[corner]
    try:
        library = groups(parse_liberty(open(path).read()), "library")[0]
    except (OSError, IndexError) as error:
        report(name, False, f"cannot read {path}: {error}")
        return None
    cells = [cell for cell in groups(library, "cell") if cell["name"] == DESIGN]
    wrong = []
    if not cells:
        report(name, False, f"{path} has no cell {DESIGN}")
        return None
    attrs = library["attrs"]
    if abs(float(attrs.get("nom_voltage", "nan")) - voltage) > 1e-3 or \
            abs(float(attrs.get("nom_temperature", "nan")) - temperature) > 1e-3:
        wrong.append(f"library is at {attrs.get('nom_voltage')} V and {attrs.get('nom_temperature')} C, "
                     f"not {label} {voltage} V {temperature:g} C")
    pins = liberty_pins(cells[0])
    ports = [name for _, name in order]
    missing = [name for name in ports if name not in pins]
    wrong += [f"{name}: no pin" for name in missing]
    for clock in CLOCKS:
        if clock in pins and pins[clock]["attrs"].get("clock") != "true":
            wrong.append(f"{clock}: not a clock pin")
    arcs = {"setup": 0, "hold": 0, "output": 0}
    outputs = {}
    for port in ports:
        pin = pins.get(port)
        if not pin:
            continue
        direction = pin["attrs"].get("direction")
        if directions and port in directions and direction != directions[port].lower():
            wrong.append(f"{port}: {direction} in the model, {directions[port].lower()} in the netlist")
        types = {timing["attrs"].get("timing_type"): timing["attrs"].get("related_pin")
                 for timing in groups(pin, "timing")}
        related = {timing["attrs"].get("related_pin") for timing in groups(pin, "timing")}
        if related - set(CLOCKS) - {None}:
            wrong.append(f"{port}: arcs from {', '.join(sorted(related - set(CLOCKS) - {None}))}, which is no clock")
        if port in CLOCKS:
            continue
        if port in held:
            if types:
                wrong.append(f"{port}: {', '.join(sorted(str(kind) for kind in types))} arcs, "
                             f"but {mode} holds it by case analysis")
            continue
        if direction == "input":
            for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
                exempt = no_setup if check == "setup" else no_hold
                if kind in types:
                    arcs[check] += 1
                elif not any(fnmatch.fnmatchcase(port, pattern) for pattern in exempt):
                    wrong.append(f"{port}: no {check} arc")
        elif direction == "output":
            delay = clock_to_output(pin)
            if delay is None:
                wrong.append(f"{port}: no arc from a clock")
            else:
                arcs["output"] += 1
                outputs[port] = delay
    report(name, not wrong,
           f"{len(ports) - len(missing)} of {len(ports)} ports, clocks {' and '.join(CLOCKS)}, "
           f"{arcs['setup']} setup and {arcs['hold']} hold arcs, {arcs['output']} outputs from a clock, "
           f"{len(held)} inputs held by the mode, {attrs.get('nom_voltage')} V {attrs.get('nom_temperature')} C", wrong)
    return outputs


def check_corners(mode, outputs):
    """The fast model must not carry the slow corner's delays."""
    common = sorted(set(outputs["ss"]) & set(outputs["ff"]))
    if not common:
        report(f"liberty_corners_{mode}", False, "no output arc in both models to compare")
        return
    ratios = sorted(outputs["ff"][name] / outputs["ss"][name] for name in common if outputs["ss"][name] > 0)
    slow = [f"{name}: FF {outputs['ff'][name]:.1f} ps, SS {outputs['ss'][name]:.1f} ps" for name in common
            if outputs["ff"][name] >= 0.9 * outputs["ss"][name]]
    median = ratios[len(ratios) // 2]
    report(f"liberty_corners_{mode}", not slow, f"FF clock-to-output is {median:.2f} of SS (median of {len(common)} outputs)"
           if not slow else f"{len(slow)} FF outputs within 10% of SS, as if the slow corner were loaded", slow)


# netlist and parasitics
def read_netlist_ports(path):
    directions = {}
    module = None
    for line in open(path):
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            if module is not None:
                break
            module = words[1].split("(")[0]
        elif words[0] in ("input", "output", "inout") and module == DESIGN:
            if len(words) > 2 and words[1].startswith("["):
                high, low = (int(value) for value in words[1][1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{words[2]}[{bit}]"] = words[0].upper()
            else:
                directions[words[1]] = words[0].upper()
        elif words[0] not in ("input", "output", "inout", "wire") and directions:
            break
    return module, directions


def check_netlist(path, order):
    module, directions = read_netlist_ports(path)
    ports = {name for _, name in order}
    wrong = [f"{name}: not a port" for name in sorted(ports - set(directions))]
    wrong += [f"{name}: not in the pin order" for name in sorted(set(directions) - ports)]
    if module != DESIGN:
        wrong.insert(0, f"first module is {module}, not {DESIGN}")
    report("netlist", not wrong, f"module {module} with {len(directions)} port bits" if not wrong
           else "netlist ports differ from the pin order", wrong)
    return directions


def check_spef(path, order):
    design = None
    ports = set()
    section = None
    for line in open(path):
        if line.startswith("*DESIGN "):
            design = line.split('"')[1]
        elif line.startswith("*PORTS"):
            section = "ports"
        elif section == "ports":
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:].isdigit():
                break
            ports.add(words[0])
    wanted = {name for _, name in order}
    wrong = [f"{name}: not in *PORTS" for name in sorted(wanted - ports)]
    if design != DESIGN:
        wrong.insert(0, f"*DESIGN is {design}")
    report("spef", not wrong, f"*DESIGN {design}, {len(ports)} ports" if not wrong else "parasitics incomplete", wrong)


# constraints and the timer
def kit_libraries(directory, corner, sram_libs):
    label = CORNERS[corner][0]
    files = sorted(path for path in glob.glob(os.path.join(directory, f"asap7sc7p5t_*_*VT_{label}_nldm_2*.lib*"))
                   if not re.search(r"_SRAM_", path))
    return files + list(sram_libs)


def timer_libraries(arguments, corner, work):
    """The kit's libraries of a corner, the sequential ones without the condition on the clock
    gates' clock arc: OpenSTA passes no rising edge through a gate whose SE is held at 1, which
    leaves every gated register of shift unclocked. Sign-off reads the kit the same way."""
    folder = os.path.abspath(os.path.join(work, "liberty"))
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for path in kit_libraries(arguments.kit_lib_dir, corner, arguments.sram_lib):
        if "_SEQ_" not in os.path.basename(path):
            libraries.append(path)
            continue
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        if GATE_CONDITION not in text:
            raise RuntimeError(f"{path} has no clock gate arc with {GATE_CONDITION}")
        with open(copy, "w") as stream:
            stream.write(text.replace(GATE_CONDITION, ""))
        libraries.append(copy)
    return libraries


def held_inputs(text):
    """Ports that set_case_analysis holds, from an SDC as the timer writes it."""
    held = set()
    for line in re.sub(r"\\\n", " ", text).splitlines():
        if line.startswith("set_case_analysis"):
            for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", line):
                held.update((braced or bare).split())
    return held


def run_timer(timer, work, name, script):
    path = os.path.abspath(os.path.join(work, f"{name}.tcl"))
    with open(path, "w") as stream:
        stream.write(script + "\nputs \"session end\"\n")
    try:
        result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", path], cwd=work,
                                capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as stream:
        stream.write(output)
    if result.returncode != 0 or "session end" not in output:
        errors = [line for line in output.splitlines() if "rror" in line]
        return None, errors[0] if errors else f"{timer} exit {result.returncode}"
    return output, None


def run_timers(arguments, work, scripts):
    """Runs the sessions side by side, up to --jobs at a time: {name: (output, error)}."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {name: pool.submit(run_timer, arguments.timer, work, name, script) for name, script in scripts.items()}
        return {name: future.result() for name, future in futures.items()}


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


SETUP_REPORT = """
with_output_to_variable findings { check_setup -verbose }
set kind ""
foreach line [split $findings \\n] {
  if {[regexp {^Warning: There (?:is|are) \\d+ (.*)\\.$} $line -> kind]} continue
  if {$kind eq "" || ![regexp {^\\s+(\\S.*)$} $line -> name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  set starts {}
  if {$object ne "" && [string match *endpoint* $kind]} {
    set starts [lmap start [get_fanin -to $object -startpoints_only -flat] { get_full_name $start }]
  }
  puts "setup {$kind} {$name} {[lsort -unique $starts]}"
}
puts "check_setup read"
"""


def check_sdc(mode, path, netlist, arguments, work):
    name = f"sdc_{mode}"
    text = open(path).read()
    wrong = []
    commands = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(commands.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            wrong.append(f"line {number}: {words[0]} is no SDC command")
        for reference in re.findall(r"(/opt/signoff\S*|\bconstraints/\S+|\bflow/\S+|\bscripts/\S+)", line):
            wrong.append(f"line {number}: names {reference}")
    if wrong:
        report(name, False, f"{path} needs more than the netlist and Liberty", wrong)
        return
    asynchronous = set(arguments.asynchronous)
    allowed = set()
    scripts = {}
    for corner in CORNERS:
        try:
            libraries = timer_libraries(arguments, corner, work)
        except (OSError, RuntimeError) as error:
            wrong.append(f"{corner}: {error}")
            continue
        scripts[f"{name}_{corner}"] = (f"foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}\n"
                                       f"read_verilog {{{os.path.abspath(netlist)}}}\nlink_design {DESIGN}\n"
                                       f"read_sdc {{{os.path.abspath(path)}}}\n"
                                       "puts \"clocks [llength [all_clocks]]\"\n" + SETUP_REPORT)
    for session, (output, error) in run_timers(arguments, work, scripts).items():
        corner = session.rsplit("_", 1)[1]
        if error:
            wrong.append(f"{corner}: unresolved, {error}" if "not found" in error else f"{corner}: {error}")
            continue
        complaints = [line for line in output.splitlines() if re.search(r"(Warning|Error)", line)
                      and (os.path.basename(path) in line or "not found" in line)]
        wrong += [f"{corner}: unresolved, {line}" if "not found" in line else f"{corner}: {line}" for line in complaints]
        clocks = re.search(r"clocks (\d+)", output)
        if not clocks or int(clocks.group(1)) != len(CLOCKS):
            wrong.append(f"{corner}: {clocks.group(1) if clocks else 'no'} clocks, not {len(CLOCKS)}")
        if "check_setup read" not in output:
            wrong.append(f"{corner}: check_setup did not run")
        # The asynchronous resets have a bound and no input delay, so the timer lists them and the
        # synchronizer stages that they alone reach, as sign-off does.
        for kind, item, starts in re.findall(r"^setup \{(.*)\} \{(.*)\} \{(.*)\}$", output, flags=re.M):
            starts = set(starts.split())
            if "input" in kind and "set_input_delay" in kind and item in asynchronous:
                allowed.add(item)
            elif "endpoint" in kind and starts and starts <= asynchronous:
                allowed.add(item)
            else:
                wrong.append(f"{corner}: check_setup, {kind}: {item}")
    resets = sorted(allowed & asynchronous)
    stages = len(allowed - asynchronous)
    summary = (f"read with the netlist and the kit's {' and '.join(label for label, _, _ in CORNERS.values())} Liberty "
               f"alone, {len(CLOCKS)} clocks, check_setup clean but for {len(resets)} asynchronous inputs "
               f"({', '.join(resets) or 'none'}) and the {stages} synchronizer stages that they alone reach")
    report(name, not wrong, summary if not wrong else "does not stand alone", wrong)


COMPARE_REPORT = """
foreach {port clock} [list %(inputs)s] {
  foreach delay {max min} {
    report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -format end -digits 2
    puts "figure $port $delay"
  }
}
foreach {port clock} [list %(outputs)s] {
  foreach delay {max min} {
    report_checks -to [get_ports $port] -path_delay $delay -format end -digits 2
    puts "figure $port $delay"
  }
}
"""


def comparison_constraints(mode, periods):
    lines = [f"create_clock -name {clock} -period {periods[clock]} [get_ports {clock}]" for clock in CLOCKS]
    lines.append("set_propagated_clock [all_clocks]")
    lines += [f"set_input_delay 0 -clock {clock} [get_ports {{{port}}}]" for port, clock in COMPARED_INPUTS[mode]]
    lines += [f"set_output_delay 0 -clock {clock} [get_ports {{{port}}}]" for port, clock, _ in COMPARED_OUTPUTS[mode]]
    lines += [f"set_load {load} [get_ports {{{port}}}]" for port, _, load in COMPARED_OUTPUTS[mode]]
    return "\n".join(lines) + "\n"


def read_figures(mode, output, periods):
    """Setup and hold at an input and the latest and earliest output, in ps from the clock edge at its port."""
    figures = {}
    slack = None
    for line in output.splitlines():
        match = re.search(r"(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match:
            slack = float(match.group(1))
        match = re.match(r"figure (\S+) (max|min)", line)
        if match:
            port, delay = match.groups()
            clock = dict([(name, clk) for name, clk in COMPARED_INPUTS[mode]] +
                         [(name, clk) for name, clk, _ in COMPARED_OUTPUTS[mode]])[port]
            if slack is None:
                figures[(port, delay)] = None
            elif any(port == name for name, _ in COMPARED_INPUTS[mode]):
                figures[(port, delay)] = periods[clock] - slack if delay == "max" else -slack
            else:
                figures[(port, delay)] = periods[clock] - slack if delay == "max" else slack
            slack = None
    return figures


def wrapper_netlist(pins):
    buses = {}
    scalars = []
    for name, pin in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        direction = pin["attrs"].get("direction", "input")
        if match:
            bus = buses.setdefault(match.group(1), {"bits": [], "direction": direction})
            bus["bits"].append(int(match.group(2)))
        else:
            scalars.append((name, direction))
    declarations = [f"  {direction} {name};" for name, direction in scalars]
    declarations += [f"  {bus['direction']} [{max(bus['bits'])}:{min(bus['bits'])}] {name};" for name, bus in buses.items()]
    names = [name for name, _ in scalars] + list(buses)
    connections = ", ".join(f".{name}({name})" for name in names)
    return (f"module top ({', '.join(names)});\n" + "\n".join(declarations) +
            f"\n  {DESIGN} u_block ({connections});\nendmodule\n")


def compare_timing(mode, views, arguments, work):
    name = f"arcs_{mode}"
    text = open(views[f"sdc_{mode}"]).read()
    clocks = {clock: re.search(rf"create_clock -name {clock} -period (\S+)", text) for clock in CLOCKS}
    if not all(clocks.values()):
        report(name, False, f"{views[f'sdc_{mode}']} does not create {' and '.join(CLOCKS)}")
        return
    periods = {clock: float(match.group(1)) for clock, match in clocks.items()}
    derates = "\n".join(line for line in text.splitlines() if line.startswith("set_timing_derate"))
    global_derates = "\n".join(line for line in derates.splitlines() if "get_" not in line)
    cases = "\n".join(line for line in text.splitlines() if line.startswith("set_case_analysis"))
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "compare.sdc"), "w") as stream:
        stream.write(comparison_constraints(mode, periods))
    with open(os.path.join(folder, "report.tcl"), "w") as stream:
        stream.write(COMPARE_REPORT % {
            "inputs": " ".join(f"{{{port}}} {clock}" for port, clock in COMPARED_INPUTS[mode]),
            "outputs": " ".join(f"{{{port}}} {clock}" for port, clock, _ in COMPARED_OUTPUTS[mode])})
    rows = []
    wrong = []
    scripts = {}
    for corner in CORNERS:
        try:
            libraries = timer_libraries(arguments, corner, work)
        except (OSError, RuntimeError) as error:
            wrong.append(f"{corner}: {error}")
            continue
        # the block, flat, with its parasitics, its own derates and the mode's case analysis
        scripts[f"block_{corner}"] = (f"foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}\n"
                                      f"read_verilog {{{os.path.abspath(views['netlist'])}}}\nlink_design {DESIGN}\n"
                                      f"read_spef {{{os.path.abspath(views['spef'])}}}\n"
                                      f"read_sdc compare.sdc\n{cases}\n{derates}\nsource report.tcl\n")
        # The model sits in an empty top that applies the block's own global derates, as a
        # chip would: its clock-to-output arcs are nominal, while its setup and hold checks
        # already hold the derates and take none at the top.
        model = os.path.abspath(views[f"liberty_{mode}_{corner}"])
        cells = [cell for library in groups(parse_liberty(open(model).read()), "library")
                 for cell in groups(library, "cell") if cell["name"] == DESIGN]
        if not cells:
            wrong.append(f"{corner}: {model} has no cell {DESIGN}")
            continue
        with open(os.path.join(folder, f"top_{corner}.v"), "w") as stream:
            stream.write(wrapper_netlist(liberty_pins(cells[0])))
        scripts[f"view_{corner}"] = (f"read_liberty {{{model}}}\nread_verilog top_{corner}.v\nlink_design top\n"
                                     f"read_sdc compare.sdc\n{global_derates}\nsource report.tcl\n")
    sessions = run_timers(arguments, folder, scripts)
    for corner in CORNERS:
        results = {}
        for kind in ("block", "view"):
            if f"{kind}_{corner}" not in sessions:
                continue
            output, error = sessions[f"{kind}_{corner}"]
            if error:
                wrong.append(f"{corner} {kind}: {error}")
                continue
            results[kind] = {key: None if value is None else round(value, 2)
                             for key, value in read_figures(mode, output, periods).items()}
        if len(results) < 2:
            continue
        for key in results["block"]:
            port, delay = key
            block, view = results["block"][key], results["view"].get(key)
            kind = ("setup" if delay == "max" else "hold") if any(port == name for name, _ in COMPARED_INPUTS[mode]) \
                else ("latest output" if delay == "max" else "earliest output")
            rows.append((port, kind, corner, view, block))
            if block is None or view is None or abs(view - block) > ARC_TOLERANCE:
                wrong.append(f"{port} {kind} {mode} {corner}: view {view}, block {block}")
    print(f"  port             figure           mode   corner    view ps   block ps  difference")
    for port, kind, corner, view, block in rows:
        figures = [f"{value:10.2f}" if value is not None else f"{'-':>10}" for value in (view, block)]
        difference = f"{view - block:+10.2f}" if view is not None and block is not None else f"{'-':>10}"
        print(f"  {port:<16} {kind:<16} {mode:<6} {corner:<6} {figures[0]} {figures[1]}  {difference}")
    report(name, not wrong and bool(rows), f"{len(rows)} figures of the {mode} models within {ARC_TOLERANCE:g} ps "
           f"of the block's own timing in {mode}" if not wrong and rows else f"{mode} models differ from the block's timing",
           wrong)


# layout
def check_gds(path, lef_size, allow_empty):
    try:
        import klayout.db as kdb
    except ImportError as error:
        report("gds", False, f"cannot read GDS: {error}")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report("gds", False, f"cannot read {path}: {error}")
        return
    wrong = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        wrong.append(f"top cells {', '.join(tops)}, not {DESIGN} alone")
    else:
        box = layout.top_cell().dbbox()
        if lef_size and (abs(box.width() - lef_size[0]) > 0.01 or abs(box.height() - lef_size[1]) > 0.01):
            wrong.append(f"top cell {box.width():.3f} x {box.height():.3f} um, the LEF {lef_size[0]} x {lef_size[1]}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    allowed = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in allow_empty)]
    wrong += [f"{name}: empty cell" for name in empty if name not in allowed]
    text = f"top cell {DESIGN}, {layout.cells()} cells"
    if allowed:
        text += f", {', '.join(allowed)} empty as the kit has no layout for them"
    report("gds", not wrong, text if not wrong else "layout incomplete", wrong)


def check_pin_file(path, order):
    placed = read_pin_order(path)
    wrong = [f"place {index + 1}: {got[0]} {got[1]} where the pin order has {want[0]} {want[1]}"
             for index, (want, got) in enumerate(zip(order, placed)) if want != got]
    if len(placed) != len(order):
        wrong.append(f"{len(placed)} entries, the pin order has {len(order)}")
    report("pin_order", not wrong, f"{len(placed)} ports equal to the frozen pin order" if not wrong
           else "pin order differs from the frozen one", wrong)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--views")
    for name in ("lef", "netlist", "spef", "pins", "gds"):
        parser.add_argument(f"--{name}")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--liberty", nargs="+", default=[], metavar="MODE_CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", default=[], metavar="MODE=FILE")
    parser.add_argument("--asynchronous", nargs="*", default=[], metavar="PORT",
                        help="inputs without input delay, whose synchronizer stages check_setup may list")
    parser.add_argument("--kit-lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--sram-lib", nargs="*", default=[])
    parser.add_argument("--no-setup", nargs="*", default=[], metavar="PORT")
    parser.add_argument("--no-hold", nargs="*", default=[], metavar="PORT")
    parser.add_argument("--unread-from", metavar="SIGNOFF_TOML",
                        help="inputs that the sign-off configuration allows to be unread need no arcs")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="CELL")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions side by side")
    parser.add_argument("--work")
    arguments = parser.parse_args()

    views = {}
    if arguments.views:
        for name, suffix in (("lef", ".lef"), ("netlist", ".v"), ("spef", ".spef"), ("pins", "_pins.txt"), ("gds", ".gds")):
            views[name] = os.path.join(arguments.views, DESIGN + suffix)
        for mode in MODES:
            views[f"sdc_{mode}"] = os.path.join(arguments.views, f"{DESIGN}_{mode}.sdc")
            for corner in CORNERS:
                views[f"liberty_{mode}_{corner}"] = os.path.join(arguments.views, f"{DESIGN}_{mode}_{corner}.lib")
    for name in ("lef", "netlist", "spef", "pins", "gds"):
        if getattr(arguments, name):
            views[name] = getattr(arguments, name)
    for kind, items in (("sdc", arguments.sdc), ("liberty", arguments.liberty)):
        for item in items:
            key, _, path = item.partition("=")
            if kind == "sdc" and key not in MODES or kind == "liberty" and \
                    key not in [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]:
                report("files", False, f"--{kind} {item}: no such mode or corner")
                continue
            views[f"{kind}_{key}"] = path
    missing = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        report("files", False, f"{path} is missing or empty")
    views = {name: path for name, path in views.items() if path not in missing}
    if not views:
        report("files", False, "no view given")

    work = arguments.work or tempfile.mkdtemp(prefix="check_views_")
    os.makedirs(work, exist_ok=True)
    if shutil.which(arguments.timer) is None and (any(name.startswith("sdc") for name in views) or arguments.compare):
        report("timer", False, f"{arguments.timer} is not on the path")

    order = read_pin_order(arguments.pin_order)
    if arguments.unread_from:
        with open(arguments.unread_from, "rb") as stream:
            allowed = tomllib.load(stream).get("allow", [])
        unread = [name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])]
        arguments.no_setup += [glob.escape(name) for name in unread]
        arguments.no_hold += [glob.escape(name) for name in unread]
    directions = check_netlist(views["netlist"], order) if "netlist" in views else {}
    if "pins" in views:
        check_pin_file(views["pins"], order)
    lef_size = None
    if "lef" in views:
        check_lef(views["lef"], order, directions, arguments.def_path)
        lef_size = read_lef(views["lef"])["size"]
    for mode in MODES:
        held = held_inputs(open(views[f"sdc_{mode}"]).read()) if f"sdc_{mode}" in views else set()
        outputs = {}
        for corner in CORNERS:
            if f"liberty_{mode}_{corner}" in views:
                outputs[corner] = check_liberty(mode, corner, views[f"liberty_{mode}_{corner}"], order, directions,
                                                arguments.no_setup, arguments.no_hold, held)
        if outputs.get("ss") and outputs.get("ff"):
            check_corners(mode, outputs)
    if "spef" in views:
        check_spef(views["spef"], order)
    for mode in MODES:
        if f"sdc_{mode}" in views and "netlist" in views and shutil.which(arguments.timer):
            check_sdc(mode, views[f"sdc_{mode}"], views["netlist"], arguments, work)
    if "gds" in views:
        check_gds(views["gds"], lef_size, arguments.allow_empty)
    if arguments.compare:
        compared = 0
        for mode in MODES:
            needed = {f"sdc_{mode}", "netlist", "spef"} | {f"liberty_{mode}_{corner}" for corner in CORNERS}
            if not needed & set(views) - {"netlist", "spef"}:
                continue
            compared += 1
            if needed <= set(views) and shutil.which(arguments.timer):
                compare_timing(mode, views, arguments, work)
            else:
                report(f"arcs_{mode}", False, f"needs {', '.join(sorted(needed - set(views)))} and {arguments.timer}")
        if not compared:
            report("arcs", False, "no mode has constraints or models to compare")

    print(f"{'FAIL' if failures else 'PASS'} views: {len(failures)} checks failed"
          + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
