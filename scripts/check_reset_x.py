#!/usr/bin/env python3
"""Four-state reset check: after both resets at their minimum length, no control
output of ilf may be unknown. Runs on the RTL of design.json or on a netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CONTROL_OUTPUTS = ("in_ready", "par_ready", "out_valid", "ring_out_valid")
KIT_MODEL_FILES = (
    "dff.v",
    "empty.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)


# folder that the design description's paths count from; its own folder by default
ROOT = None


def fail(text):
    print(f"FAIL reset_x: {text}")
    sys.exit(1)


def design_sources(design_path):
    try:
        with open(design_path) as text:
            design = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {design_path}: {error}")
    root = ROOT or os.path.dirname(os.path.abspath(design_path))
    lines = [f"+incdir+{os.path.join(root, folder)}" for folder in design.get("inc") or []]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        lines += [f"+define+{name}={value}" for name, value in defines.items()]
    else:
        lines += [f"+define+{name}" for name in defines]
    lines += [os.path.join(root, name) for name in design.get("files") or []]
    if not design.get("files"):
        fail(f"{design_path} names no RTL files")
    return lines


def kit_models(model_dir):
    """Modules and primitives of the kit's cell models, by name."""
    modules = {}
    primitives = {}

    # The platform's flip-flops in dff.v are read first and win over the table models,
    # which update in the active region and race the gated clocks in a zero-delay run.
    for name in KIT_MODEL_FILES:
        path = os.path.join(model_dir, name)
        try:
            with open(path) as text:
                source = text.read()
        except OSError as error:
            fail(f"cannot read the cell models: {error}")
        for block in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.S | re.M):
            primitives.setdefault(block.group(1), block.group(0))
        for block in re.finditer(r"^module\s+(\w+?)_ASAP7_75t_R\b.*?^endmodule", source, re.S | re.M):
            modules.setdefault(block.group(1), block.group(0))
    return modules, primitives


def write_cell_models(netlist, model_dir, path):
    try:
        with open(netlist) as text:
            cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text.read(), re.M))
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    if not cells:
        fail(f"{netlist} holds no ASAP7 cell")
    modules, primitives = kit_models(model_dir)
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n")
        for cell in sorted(cells):
            base, flavor = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
            if base not in modules:
                missing.append(cell)
                continue
            out.write(modules[base].replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor, 1) + "\n")
    if missing:
        fail("the kit has no model for " + " ".join(sorted(missing)))
    return len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the top reset_x_tb from the file list appended to it")
    parser.add_argument("--work", required=True, help="folder for the file list, the cell models and the log")
    parser.add_argument("--root", help="folder that the design description's paths count from (default: its own)")
    parser.add_argument("--design", default="design.json", help="RTL files, include folders and defines")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="models of the SRAMs and of the RTL's kit cells")
    parser.add_argument("--cell-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv"))
    arguments = parser.parse_args()
    global ROOT
    ROOT = arguments.root and os.path.abspath(arguments.root)

    if not arguments.simulator.strip():
        fail("no simulator command given")
    for path in [arguments.testbench, *arguments.models] + ([arguments.netlist] if arguments.netlist else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    # file list
    if arguments.netlist:
        cell_models = os.path.join(arguments.work, "cells.v")
        count = write_cell_models(arguments.netlist, arguments.cell_models, cell_models)
        print(f"netlist {arguments.netlist}, {count} cell types from {arguments.cell_models}")
        sources = [cell_models, arguments.netlist]
    else:
        sources = design_sources(arguments.design)
        print(f"RTL of {arguments.design}")
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as out:
        for line in sources + arguments.models + [arguments.testbench]:
            out.write((line if line.startswith("+") else os.path.abspath(line)) + "\n")

    # simulation
    log_path = os.path.join(arguments.work, "reset_x.log")
    command = shlex.split(arguments.simulator) + [os.path.abspath(file_list)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.work, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not finish: {error}")
    with open(log_path) as log:
        output = log.read()

    # verdict per output
    missing = []
    for name in CONTROL_OUTPUTS:
        found = re.search(rf"^{name}: (\d+) unknown of (\d+) samples$", output, re.M)
        if not found:
            missing.append(name)
            continue
        unknown, samples = int(found.group(1)), int(found.group(2))
        first = re.search(rf"^{name} unknown at (\S+ ns)$", output, re.M)
        verdict = "PASS" if unknown == 0 and samples > 0 else "FAIL"
        where = f", first at {first.group(1)}" if first else ""
        print(f"{verdict} reset_x {name}: {unknown} of {samples} samples unknown after reset{where}")
    if missing:
        fail(f"no result for {', '.join(missing)}; see {log_path}")
    if result.returncode != 0 or "RESET X PASS" not in output:
        print(f"FAIL reset_x: see {log_path}")
        sys.exit(1)
    print("PASS reset_x")


if __name__ == "__main__":
    main()
