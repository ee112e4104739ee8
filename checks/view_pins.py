#!/usr/bin/env python3
"""Pins of a changed level's hand-off against those of the level it was changed from.

Usage: view_pins.py BEFORE_FOLDER AFTER_FOLDER LEVEL

The LEF must give the same outline and the same pins in the same order, each with its direction,
use and shapes, and each Liberty corner the same signal pins in the same order with their
directions. Antenna figures may differ, since a metal change moves them.
"""
import re
import sys


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL  {path}: no SIZE")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"\bUSE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            port_layer = re.match(r"LAYER\s+(\S+)\s*;", line)
            if port_layer:
                layer = port_layer.group(1)
            rect = re.match(r"RECT\s+(.*?)\s*;", line)
            if rect:
                shapes.append((layer, tuple(float(value) for value in rect.group(1).split())))
        pins.append((name, direction and direction.group(1), use and use.group(1), tuple(shapes)))
    if not pins:
        raise SystemExit(f"FAIL  {path}: no PIN")
    return size.groups(), pins


def liberty_pins(path):
    text = open(path).read()
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M)
    if not pins:
        raise SystemExit(f"FAIL  {path}: no pin with a direction")
    return pins


def compare(label, before, after):
    if before == after:
        return 0
    names_before = [entry[0] for entry in before]
    names_after = [entry[0] for entry in after]
    if names_before != names_after:
        missing = sorted(set(names_before) - set(names_after))
        added = sorted(set(names_after) - set(names_before))
        print(f"FAIL  {label}: pin list differs (missing {missing[:5]}, added {added[:5]}, or reordered)")
        return 1
    changed = [b[0] for b, a in zip(before, after) if b != a]
    print(f"FAIL  {label}: {len(changed)} pins differ, the first {changed[:5]}")
    return 1


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    before, after, level = sys.argv[1:]
    failed = 0

    size_before, pins_before = lef_pins(f"{before}/{level}.lef")
    size_after, pins_after = lef_pins(f"{after}/{level}.lef")
    if size_before != size_after:
        print(f"FAIL  lef size: {size_after[0]} x {size_after[1]}, before {size_before[0]} x {size_before[1]}")
        failed += 1
    failed += compare("lef pins", pins_before, pins_after)
    if not failed:
        print(f"PASS  lef: {size_after[0]} x {size_after[1]} um, {len(pins_after)} pins with the same direction, use and shapes, in the same order")

    for corner in ("slow", "typical", "fast"):
        lib_before = liberty_pins(f"{before}/{level}_{corner}.lib")
        lib_after = liberty_pins(f"{after}/{level}_{corner}.lib")
        if compare(f"liberty {corner}", lib_before, lib_after):
            failed += 1
        else:
            print(f"PASS  liberty {corner}: {len(lib_after)} signal pins with the same direction, in the same order")

    print(f"view pins: {level}, {failed} failed")
    sys.exit(1 if failed else 0)


main()
