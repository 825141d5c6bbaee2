#!/usr/bin/env python3
"""The outline and pins of the block's abstract, against a reference.

"extract LEF" prints the SIZE line and a SHA-256 digest of every PIN block of
the macro, which is how constraints/ilf_pins.txt was made from the abstract of
release 1.0.1. "check REFERENCE LEF" passes only when the abstract has the same
size and the same pins, each block equal to the reference's byte for byte."""

import hashlib
import re
import sys


def fail(text):
    print(f"FAIL lef_pins: {text}")
    sys.exit(1)


def read_pins(path):
    """SIZE line and the text of each PIN block, by pin name."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    current = None
    block = []
    for line in lines:
        if line.startswith("#"):
            continue
        if current is None:
            match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
            if match:
                current = match.group(1)
                block = [line]
            elif re.match(r"\s*SIZE\s", line):
                size = line.strip()
            continue
        block.append(line)
        if re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
            if current in pins:
                fail(f"{path}: pin {current} stands twice")
            pins[current] = "\n".join(block)
            current = None
    if current is not None:
        fail(f"{path}: pin {current} has no END")
    if size is None:
        fail(f"{path} has no SIZE line")
    if not pins:
        fail(f"{path} has no pins")
    return size, pins


def digests(pins):
    return {name: hashlib.sha256(text.encode()).hexdigest() for name, text in pins.items()}


def read_reference(path):
    """SIZE line and the digest of each pin, as extract writes them."""
    try:
        lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("SIZE "):
        fail(f"{path} does not start with a SIZE line")
    pins = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            fail(f"{path}: unreadable line '{line}'")
        pins[fields[0]] = fields[1]
    if not pins:
        fail(f"{path} has no pins")
    return lines[0], pins


def first_shape(text):
    match = re.search(r"RECT\s+([^;]*);", text)
    return match.group(1).strip() if match else "no RECT"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "extract":
        size, pins = read_pins(sys.argv[2])
        print(size)
        for name, digest in sorted(digests(pins).items()):
            print(f"{name} {digest}")
        return
    if len(sys.argv) != 4 or sys.argv[1] != "check":
        fail("usage: lef_pins.py extract LEF | check REFERENCE LEF")

    reference_size, reference = read_reference(sys.argv[2])
    size, texts = read_pins(sys.argv[3])
    pins = digests(texts)
    faults = []
    if size != reference_size:
        faults.append(f"outline: {size} where the reference has {reference_size}")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name}: missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name}: not in the reference")
    for name in sorted(set(pins) & set(reference)):
        if pins[name] != reference[name]:
            faults.append(f"{name}: differs from the reference, first shape now {first_shape(texts[name])}")
    if faults:
        print(f"FAIL lef_pins: {len(faults)} of {len(reference)} reference pins and the outline differ")
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    print(f"PASS lef_pins: the outline and {len(pins)} pins equal the reference")


if __name__ == "__main__":
    main()
