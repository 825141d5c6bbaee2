#!/usr/bin/env python3
"""Writes the design description of a patched copy of the project.

Every path of design.json that the copy holds (RTL, bench, include folders,
specification, model) is pointed at the copy; the rest stay as they are.
"""
import argparse
import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the frozen design's design.json")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy) for path in bench["files"]]
    bench["inc"] = [moved(path, args.copy) for path in bench["inc"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key], args.copy)

    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(args.copy)]
    if unmoved:
        sys.exit(f"eco_design: not in the copy: {' '.join(unmoved)}")
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
