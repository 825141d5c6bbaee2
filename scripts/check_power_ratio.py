#!/usr/bin/env python3
"""Idle and SAO-only standard-cell power as shares of the full load, from the reports
of three sign-off power runs on the routed design."""

import argparse
import json
import re
import sys


def fail(text):
    print(f"FAIL power_ratio: {text}")
    sys.exit(1)


def read_power(path, run):
    """Standard-cell and macro power in mW of one report."""
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is not a sign-off report")
    check = (report.get("checks") or {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} holds no power check")
    figures = report.get("figures") or {}
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path}: the power check ended {check.get('status')} and gave no power_mw")

    # the run that gave the activity
    total = next((item.get("text", "") for item in check.get("items") or [] if item.get("name") == "total"), "")
    found = re.search(r" on the run (.+?), mode ", total)
    if not found:
        fail(f"{path} does not say which run gave the activity")
    if found.group(1).split()[0] != run:
        fail(f"{path} was measured on the run {found.group(1)}, not on {run}")

    macros = figures.get("macro_power_mw", 0.0)
    pads = figures.get("pad_power_mw", 0.0)
    if not all(isinstance(value, (int, float)) for value in (macros, pads)):
        fail(f"{path}: macro_power_mw or pad_power_mw is not a number")
    cells = figures["power_mw"] - macros - pads
    if cells <= 0:
        fail(f"{path}: no standard-cell power is left ({figures['power_mw']:.4g} mW in all)")
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="report.json of the full-load run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--sao-only", required=True, help="report.json of the SAO-only run")
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--sao-only-max-pct", type=float, default=50.0)
    parser.add_argument("--workload-max-mw", type=float, help="bound on the full-load standard-cell power")
    arguments = parser.parse_args()

    runs = [
        ("workload", arguments.workload, "test=workload", None),
        ("idle", arguments.idle, "test=idle", arguments.idle_max_pct),
        ("sao_only", arguments.sao_only, "test=sao_only", arguments.sao_only_max_pct),
    ]
    powers = {name: read_power(path, run) for name, path, run, _ in runs}

    for name, _, run, _ in runs:
        cells, macros = powers[name]
        print(f"{name} ({run}): standard cells {cells:.3f} mW, SRAMs {macros:.3f} mW (estimate)")
    full = powers["workload"][0]
    failed = False
    if arguments.workload_max_mw is not None:
        verdict = "PASS" if full <= arguments.workload_max_mw else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power_ratio workload: {full:.3f} mW of standard-cell power (at most {arguments.workload_max_mw:g} mW)")
    for name, _, _, limit in runs[1:]:
        share = 100.0 * powers[name][0] / full
        verdict = "PASS" if share <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power_ratio {name}: {share:.2f}% of the full-load standard-cell power (at most {limit:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
