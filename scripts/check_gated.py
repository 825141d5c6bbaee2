#!/usr/bin/env python3
"""Share of flip-flops in a flat netlist whose clock pin is driven by an integrated
clock gate, directly or through buffers and inverters."""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class Cell:
    def __init__(self):
        self.outputs = set()
        self.inputs = set()
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.flip_flop = False
        self.clock_gate = False


def read_liberty(paths):
    """Pin directions, functions and the kind of every cell, from a line scan of the
    group headers and the few attributes that matter here."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                header = re.match(r"(cell|pin|bus|ff|ff_bank)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
                if header:
                    kind, name = header.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell())
                        cell_depth = depth + 1
                        pin = None
                    elif kind in ("pin", "bus") and cell is not None and (pin is None or kind == "bus"):
                        pin = name
                        pin_depth = depth + 1
                    elif kind in ("ff", "ff_bank") and cell is not None:
                        cell.flip_flop = True
                elif cell is not None:
                    if "clock_gating_integrated_cell" in stripped:
                        cell.clock_gate = True
                    if pin is not None:
                        attribute = re.match(r"(direction|function|clock|clock_gate_enable_pin|clock_gate_test_pin)"
                                             r"\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                        if attribute:
                            key, value = attribute.groups()
                            if key == "direction":
                                (cell.outputs if value == "output" else cell.inputs).add(pin)
                            elif key == "function":
                                cell.functions[pin] = value.replace(" ", "")
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                            elif value == "true":
                                cell.enable_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def follower(cell):
    """The input pin of a buffer or inverter, else None."""
    if len(cell.outputs) != 1 or len(cell.inputs) != 1 or cell.flip_flop or cell.clock_gate:
        return None
    source = next(iter(cell.inputs))
    function = cell.functions.get(next(iter(cell.outputs)), "")
    return source if function.strip("()") in (source, "!" + source) else None


def constant_one(net, drivers, cells):
    if re.fullmatch(r"\d*'[bBhHdD]0*1", net):
        return True
    return net in drivers and cells[drivers[net][1]].functions.get(drivers[net][2]) == "1"


def read_netlist(path):
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", source, re.M)
    if len(modules) != 1:
        raise ValueError(f"it holds {len(modules)} modules, and only a flat netlist is read")
    body = source[source.index(";", source.index("module")) + 1:]

    inputs = set()
    for direction, high, low, names in PORT.findall(body):
        if direction != "input":
            continue
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) >= int(high) else -1
                inputs.update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
            else:
                inputs.add(name)
    aliases = {normal(left): normal(right) for left, right in ASSIGN.findall(body)}
    instances = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "assign"):
            continue
        pins = {pin: [normal(net) for net in NET.findall(expression)] for pin, expression in CONNECTION.findall(connections)}
        instances.append((name.strip(), cell, pins))
    return inputs, aliases, instances


def normal(net):
    return re.sub(r"\s+", "", net) if not net.startswith("\\") else net.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    parser.add_argument("--list", type=int, default=5, help="ungated flip-flops to print")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        inputs, aliases, instances = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL gated {arguments.netlist}: {error}")
        sys.exit(1)
    unknown = sorted({cell for _, cell, _ in instances if cell not in cells})
    if unknown:
        print(f"FAIL gated {arguments.netlist}: no Liberty for {', '.join(unknown[:5])}"
              + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""))
        sys.exit(1)

    # driver of every net
    drivers = {}
    for name, cell, pins in instances:
        for pin, nets in pins.items():
            if pin in cells[cell].outputs:
                for net in nets:
                    drivers[net] = (name, cell, pin)
    by_name = {name: (cell, pins) for name, cell, pins in instances}

    # walk back from each clock pin
    kinds = collections.Counter()
    ungated = collections.defaultdict(list)
    flops = 0
    for name, cell, pins in instances:
        if not cells[cell].flip_flop:
            continue
        flops += 1
        clock_pins = cells[cell].clock_pins & pins.keys()
        if len(clock_pins) != 1 or len(pins[next(iter(clock_pins))]) != 1:
            kinds["no single clock pin"] += 1
            ungated["no single clock pin"].append(name)
            continue
        net = pins[next(iter(clock_pins))][0]
        seen = set()
        while True:
            if net in seen:
                kind = "a loop"
                break
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net in inputs:
                kind = f"port {net}"
                break
            if net not in drivers:
                kind = f"undriven net {net}"
                break
            driver, driver_cell, _ = drivers[net]
            if cells[driver_cell].clock_gate:
                enables = [net for pin in cells[driver_cell].enable_pins for net in by_name[driver][1].get(pin, [])]
                if any(constant_one(enable, drivers, cells) for enable in enables):
                    kind = "an always enabled clock gate"
                else:
                    kind = "clock gate"
                break
            source = follower(cells[driver_cell])
            if source is None or len(by_name[driver][1].get(source, [])) != 1:
                kind = f"{driver_cell} output"
                break
            net = by_name[driver][1][source][0]
        kinds[kind] += 1
        if kind != "clock gate":
            ungated[kind].append(name)

    if flops == 0:
        print(f"FAIL gated {arguments.netlist}: no flip-flop found")
        sys.exit(1)
    share = 100.0 * kinds["clock gate"] / flops
    verdict = "PASS" if share >= arguments.min_pct else "FAIL"
    print(f"{verdict} gated {arguments.netlist}: {share:.2f}% of flip-flops behind clock gates "
          f"(at least {arguments.min_pct:g}%), {kinds['clock gate']} of {flops}")
    for kind, count in kinds.most_common():
        if kind != "clock gate":
            print(f"  {count} clocked from {kind}, such as {' '.join(ungated[kind][:arguments.list])}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
