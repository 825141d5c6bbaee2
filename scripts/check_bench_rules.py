#!/usr/bin/env python3
"""Gate and line-buffer rules: the testbench's runs on the RTL, with the probes
that sign-off's build of the testbench leaves out bound into it."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

MODELS = ("sim/ICGx1_ASAP7_75t_R.v", "sim/fakeram_256x128.v", "sim/fakeram7_256x32.v")
PROBES = ("tb/ilf_tb_probes.sv", "tb/ilf_tb_read_gate.sv")
GATES = re.compile(r"^gate rule: (\d+) intervals checked in 6 lanes, (\d+) of them after a reset$", re.M)
CONTEXTS = re.compile(r"^gate rule contexts by component: bilateral off (\d+), at strength 0 (\d+), "
                      r"SAO off (\d+), of type off (\d+), CC-SAO off (\d+)$", re.M)
READ_GATE = re.compile(r"^gate rule: window read gate checked in (\d+) cycles, (\d+) of them with in_ready low$", re.M)
ACCESSES = re.compile(r"^line-buffer rule: (\d+) reads and (\d+) writes matched, (\d+) CTUs counted$", re.M)
CONTEXT_NAMES = ("bilateral off", "bilateral at strength 0", "SAO off", "SAO of type off", "CC-SAO off")


# folder that the design description's paths count from; its own folder by default
ROOT = None


def fail(text):
    print(f"FAIL bench_rules: {text}")
    sys.exit(1)


def file_list(design_path, rtl, path):
    try:
        with open(design_path) as text:
            design = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {design_path}: {error}")
    root = ROOT or os.path.dirname(os.path.abspath(design_path))
    bench = design.get("bench") or {}
    lines = [f"--timescale {bench.get('timescale') or '1ns/1ps'}"]
    lines += [f"+incdir+{os.path.join(root, folder)}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    rtl_files = []
    for name in design.get("files") or []:
        rtl_files.append(os.path.join(rtl, os.path.relpath(name, "rtl")) if rtl and name.startswith("rtl/")
                         else os.path.join(root, name))
    sources = [os.path.join(root, name) for name in MODELS] + rtl_files
    sources += [os.path.join(root, name) for name in (bench.get("files") or []) + list(PROBES)]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        fail(f"missing {' '.join(missing)}")
    with open(path, "w") as out:
        out.write("\n".join(lines + [os.path.abspath(name) for name in sources]) + "\n")
    runs = [entry.split() for entry in bench.get("plusargs") or []]
    return runs, design["clocks"][0]["period_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the top ilf_tb from the file list and plusargs appended to it")
    parser.add_argument("--work", required=True, help="folder for the file list and the logs")
    parser.add_argument("--root", help="folder that the design description's paths count from (default: its own)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder that stands in for rtl/, such as a patched copy")
    parser.add_argument("--runs", nargs="*", help="runs by name (test=core_reset,seed=3); all of design.json's by default")
    arguments = parser.parse_args()
    global ROOT
    ROOT = arguments.root and os.path.abspath(arguments.root)

    if not arguments.simulator.strip():
        fail("no simulator command given")
    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.abspath(os.path.join(arguments.work, "files.f"))
    runs, period = file_list(arguments.design, arguments.rtl and os.path.abspath(arguments.rtl), files)
    if arguments.runs:
        runs = [["+" + word for word in name.split(",")] for name in arguments.runs]
    if not runs:
        fail("no runs")

    failed = False
    contexts = [0] * len(CONTEXT_NAMES)
    reads = 0
    ready_low = 0
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs)
        log_path = os.path.join(arguments.work, f"{name}.log")
        command = shlex.split(arguments.simulator) + [files, *plusargs, "+bench_rules", f"+period_ns={period}"]
        try:
            with open(log_path, "w") as log:
                subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=os.getcwd(), timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL bench_rules {name}: the simulator did not finish: {error}")
            failed = True
            continue
        with open(log_path, errors="replace") as log:
            output = log.read()
        lines = output.strip().splitlines()
        gates, counts, accesses = GATES.search(output), CONTEXTS.search(output), ACCESSES.search(output)
        read_gate = READ_GATE.search(output)

        # the read gate rule prints its count at $finish, after the verdict
        verdict = lines[:-1] if read_gate and lines and lines[-1] == read_gate.group(0) else lines
        if verdict and verdict[-1] == "BENCH PASS" and "BENCH FAIL" not in output and gates and counts and accesses \
                and read_gate:
            print(f"PASS bench_rules {name}: {gates.group(1)} gate intervals, {read_gate.group(1)} read gate cycles, "
                  f"{accesses.group(1)} reads and {accesses.group(2)} writes in {accesses.group(3)} CTUs")
            contexts = [total + int(value) for total, value in zip(contexts, counts.groups())]
            reads += int(accesses.group(1))
            ready_low += int(read_gate.group(2))
            continue
        failed = True
        print(f"FAIL bench_rules {name}: see {log_path}")
        for line in [line for line in lines if line.startswith("BENCH FAIL")][:5]:
            print(f"  {line}")

    # every rule must have met its case in some run
    if not arguments.runs and not failed:
        for label, total in zip(CONTEXT_NAMES, contexts):
            if total == 0:
                print(f"FAIL bench_rules: no run sent a CTU with {label}")
                failed = True
        if reads == 0:
            print("FAIL bench_rules: no run read the line buffer")
            failed = True
        if ready_low == 0:
            print("FAIL bench_rules: no run held in_ready low")
            failed = True
    if failed:
        sys.exit(1)
    print(f"PASS bench_rules: {len(runs)} runs, contexts by component: "
          + ", ".join(f"{label} {total}" for label, total in zip(CONTEXT_NAMES, contexts)))


if __name__ == "__main__":
    main()
