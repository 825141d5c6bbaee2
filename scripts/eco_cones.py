#!/usr/bin/env python3
"""Finds the cones that a functional change replaces, and writes them for the layout.

Synthesis restructures logic well away from a change, so the two synthesized
netlists (the frozen design's and the patched copy's) are compared by
function: both are simulated on the same random values of their sources
(register and clock-gate outputs, macro outputs, input ports), 65,536
patterns in parallel, with the cells' Liberty functions. A register, clock
gate, macro or output port whose inputs take other values in the two has a
changed next-state cone; one that agrees on every pattern keeps its frozen
cone. The project's equivalence proof of the final netlist against the patched
RTL then settles what the patterns leave open.

The new cone is taken from the patched netlist back to the first signal that
the frozen netlist has too, judged by structure (the same cells on the same
sources); where that signal's frozen driver is still in the final netlist,
the new cone connects to it there, if it gives the same values on the
patterns there: repair may have turned a frozen gate into its complement.
Register names match between the netlists; gate and net names don't.

The output is a Tcl file of lists that the layout's ECO stage reads:
eco_roots (pins to reconnect, with the new signal), eco_cells (new gates),
eco_pins (their connections) and eco_figures.
"""
import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = {"TIEHIx1_ASAP7_75t_": 1, "TIELOx1_ASAP7_75t_": 0}


def lef_pins(paths):
    """Output pins and pin order of every macro in the LEFs."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def liberty_functions(paths):
    """Each cell's output functions as Python expressions on its input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def bits(expression):
    """Nets of a connection, most significant first for a concatenation."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(item) for item in expression[1:-1].split(",")]
    return [plain(expression)]


def plain(name):
    """A name as the database gives it: escaped names lose their backslash."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), with bus pins split into bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = {"input": set(), "output": set()}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for item in body.split(";"):
        item = item.strip()
        if not item:
            continue
        head = item.split(None, 1)[0]
        if head in ("input", "output"):
            declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", item)
            name = declaration.group(5)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[head].add(f"{name}[{index}]")
            else:
                ports[head].add(name)
            continue
        if head in ("wire", "assign", "inout"):
            if head == "assign":
                sys.exit(f"eco_cones: {path}: assign statements are not handled: {item[:80]}")
            continue
        match = statement.match(item)
        if not match:
            sys.exit(f"eco_cones: {path}: unparsed statement: {item[:120]}")
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        connections = {}
        for pin, expression in connection.findall(pins):
            nets = bits(expression)
            if len(nets) == 1:
                connections[pin] = nets[0].strip()
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net.strip()
        instances[name] = (master, connections)
    return instances, ports


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            pins = outputs.get(master)
            if pins is None:
                sys.exit(f"eco_cones: {path}: no LEF for {master}")
            for pin, net in connections.items():
                if re.sub(r"\[\d+\]$", "", pin) in pins and net:
                    self.driver[net] = (name, pin)
        self.outputs = outputs

    def is_output(self, master, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs[master]


def hash_netlist(netlist, table):
    """Structural key of every net; equal keys in both netlists mean equal logic."""
    keys = {}
    sys.setrecursionlimit(1000000)

    def key(net):
        if net in keys:
            return keys[net]
        driver = netlist.driver.get(net)
        if driver is None:
            value = table.setdefault(("port", net), len(table)) if net in netlist.ports["input"] else \
                table.setdefault(("undriven", net), len(table))
        else:
            name, pin = driver
            master, connections = netlist.instances[name]
            tie = next((level for prefix, level in TIE.items() if master.startswith(prefix)), None)
            if tie is not None:
                value = table.setdefault(("tie", tie), len(table))
            elif BOUNDARY.match(master):
                value = table.setdefault(("source", name, pin), len(table))
            else:
                keys[net] = -1  # a loop through gates would show as -1
                inputs = tuple((p, key(n)) for p, n in sorted(connections.items()) if not netlist.is_output(master, p))
                value = table.setdefault((master, inputs, pin), len(table))
        keys[net] = value
        return value

    for net in list(netlist.driver) + sorted(netlist.ports["output"]):
        key(net)
    return keys


PATTERNS = 1 << 16


def simulate(netlist, functions, seed):
    """Value of every net on PATTERNS random patterns, one bit each."""
    mask = (1 << PATTERNS) - 1
    values = {}
    compiled = {}

    def source(*key):
        return random.Random(f"{seed}:{key}").getrandbits(PATTERNS)

    def value(net):
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            result = source("port", net) if net in netlist.ports["input"] else 0
        else:
            name, pin = driver
            master, connections = netlist.instances[name]
            tie = next((level for prefix, level in TIE.items() if master.startswith(prefix)), None)
            if tie is not None:
                result = mask if tie else 0
            elif BOUNDARY.match(master):
                result = source("source", name, pin)
            else:
                if (master, pin) not in compiled:
                    expression = functions.get(master, {}).get(pin)
                    if expression is None:
                        sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
                    arguments = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    compiled[(master, pin)] = (arguments, eval(f"lambda {','.join(arguments)}: {expression}"))
                arguments, function = compiled[(master, pin)]
                values[net] = 0  # a loop through gates reads 0
                result = function(*(value(connections[argument]) for argument in arguments)) & mask
        values[net] = result
        return result

    return value


def roots(netlist):
    """Input pins of registers, clock gates and macros, and the output ports."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        if BOUNDARY.match(master):
            for pin, net in connections.items():
                if not netlist.is_output(master, pin):
                    found[(name, pin)] = net
    for port in netlist.ports["output"]:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--frozen-final", required=True, help="the frozen design's final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--seed", default="ilf", help="seed of the random patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_pins(args.lef)
    frozen = Netlist(args.frozen_synth, outputs)
    patched = Netlist(args.patched_synth, outputs)
    final_netlist = Netlist(args.frozen_final, outputs)
    final = final_netlist.instances

    table = {}
    frozen_keys = hash_netlist(frozen, table)
    patched_keys = hash_netlist(patched, table)

    # registers, clock gates and macros are the same in both
    boundary_frozen = {name for name, (master, _) in frozen.instances.items() if BOUNDARY.match(master)}
    boundary_patched = {name for name, (master, _) in patched.instances.items() if BOUNDARY.match(master)}
    if boundary_frozen != boundary_patched:
        added = sorted(boundary_patched - boundary_frozen)[:10]
        removed = sorted(boundary_frozen - boundary_patched)[:10]
        sys.exit(f"eco_cones: registers differ, new {added}, gone {removed}")
    for name in sorted(boundary_frozen):
        if name not in final:
            sys.exit(f"eco_cones: register {name} is not in the final netlist")

    # changed roots
    frozen_roots = roots(frozen)
    patched_roots = roots(patched)
    functions = liberty_functions(args.liberty)
    frozen_value = simulate(frozen, functions, args.seed)
    patched_value = simulate(patched, functions, args.seed)
    final_value = simulate(final_netlist, functions, args.seed)
    changed = []
    structural = 0
    for root, net in sorted(patched_roots.items()):
        frozen_net = frozen_roots.get(root)
        if frozen_net is None:
            sys.exit(f"eco_cones: {root} has no frozen counterpart")
        if frozen_keys.get(frozen_net) != patched_keys.get(net):
            structural += 1
        if frozen_value(frozen_net) != patched_value(net):
            changed.append((root, net))
            if root[0] != "port" and root[1] in ("CLK", "clk"):
                sys.exit(f"eco_cones: the clock of {root[0]} changed, which this stage does not handle")
    if not changed:
        sys.exit("eco_cones: no cone differs")

    # frozen signals by key, where their driver is still in the final netlist
    available = {}
    for net, value in frozen_keys.items():
        if value < 0 or value in available:
            continue
        driver = frozen.driver.get(net)
        if driver is None:
            if net in frozen.ports["input"]:
                available[value] = ("port", net)
        elif driver[0] in final:
            available[value] = ("pin", driver[0], driver[1])
    for root, net in changed:
        if patched_keys[net] < 0:
            sys.exit(f"eco_cones: loop through gates at {root}")

    # new gates, from each changed root back to frozen signals
    cells = {}
    nets = {}
    pins = []
    mismatched = set()

    def signal(net):
        value = patched_keys[net]
        if value in available:
            reference = available[value]
            # Repair in the frozen flow may have turned a gate into its
            # complement or rebuilt it, so a frozen gate of the same name
            # serves only if it still gives the same values in the final netlist.
            if reference[0] == "port" or final_value(final[reference[1]][1][reference[2]]) == patched_value(net):
                return reference
            mismatched.add(reference[1])
        if net in nets:
            return nets[net]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: {net} has no driver and no frozen equal")
        name, pin = driver
        master, connections = patched.instances[name]
        if BOUNDARY.match(master) or any(master.startswith(prefix) for prefix in TIE):
            sys.exit(f"eco_cones: {net} comes from {name}, which has no frozen equal")
        reference = ("new", f"eco_net_{len(nets)}")
        nets[net] = reference
        if name not in cells:
            cells[name] = (f"eco_cell_{len(cells)}", master)
            for p, n in sorted(connections.items()):
                if patched.is_output(master, p):
                    continue
                pins.append((cells[name][0], p, signal(n)))
        pins.append((cells[name][0], pin, reference))
        return reference

    root_signals = [(root, signal(net)) for root, net in changed]

    # the frozen gates that only the changed roots read
    def cone(netlist, nets):
        gates = set()
        stack = list(nets)
        while stack:
            driver = netlist.driver.get(stack.pop())
            if driver is None or driver[0] in gates:
                continue
            master, connections = netlist.instances[driver[0]]
            if BOUNDARY.match(master) or any(master.startswith(prefix) for prefix in TIE):
                continue
            gates.add(driver[0])
            stack.extend(n for p, n in connections.items() if not netlist.is_output(master, p))
        return gates

    changed_roots = {root for root, _ in changed}
    replaced = cone(frozen, [frozen_roots[root] for root in changed_roots])
    kept = cone(frozen, [net for root, net in frozen_roots.items() if root not in changed_roots])
    frozen_only = replaced - kept
    frozen_signals = {reference for _, _, reference in pins if reference[0] != "new"}

    def tcl(reference):
        return "{" + " ".join(reference) + "}"

    registers = sorted({root[0] for root, _ in changed if root[0] != "port"})
    gates_frozen = sum(1 for master, _ in frozen.instances.values() if not BOUNDARY.match(master))
    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the synthesized netlists\n")
        out.write(f"# frozen {args.frozen_synth}, patched {args.patched_synth}\n")
        out.write("set eco_roots {\n")
        for (instance, pin), reference in root_signals:
            out.write(f"  {{{{{instance}}} {pin} {tcl(reference)}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, (cell, master) in sorted(cells.items(), key=lambda item: int(item[1][0].split("_")[-1])):
            out.write(f"  {{{cell} {master}}}\n")
        out.write("}\nset eco_pins {\n")
        for cell, pin, reference in pins:
            out.write(f"  {{{cell} {pin} {tcl(reference)}}}\n")
        out.write("}\n")
        out.write(f"set eco_figures {{roots {len(changed)} registers {len(registers)} cells {len(cells)} nets {len(nets)}"
                  f" frozen_signals {len(frozen_signals)} frozen_cone_cells {len(frozen_only)}}}\n")

    masters = Counter(master for _, master in cells.values())
    print(f"frozen synthesis: {len(frozen.instances)} instances, {gates_frozen} gates")
    print(f"patched synthesis: {len(patched.instances)} instances")
    print(f"roots whose cone differs in structure: {structural} of {len(patched_roots)}")
    print(f"roots whose cone differs in function on {PATTERNS} patterns: {len(changed)} on {len(registers)} registers or gates")
    for (instance, pin), _ in changed:
        print(f"  root {instance} {pin}")
    print(f"new cells: {len(cells)}, new nets: {len(nets)}, frozen signals read: {len(frozen_signals)}")
    print(f"frozen synthesized gates read by the changed roots alone: {len(frozen_only)} (of {len(replaced)} in their cones)")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}")
    reused = Counter(reference[0] for _, _, reference in pins if reference[0] != "new")
    print(f"connections to frozen signals: {dict(reused)}")
    print(f"frozen gates equal in synthesis but changed in the final netlist, not reused: {len(mismatched)}"
          + (f" ({', '.join(sorted(mismatched)[:5])})" if mismatched else ""))


if __name__ == "__main__":
    main()
