#!/usr/bin/env python3
"""Pins of a level's hand-off views against a reference list of an earlier release.

Usage: view_pins.py write REFERENCE FOLDER LEVEL "NOTE"
       view_pins.py compare REFERENCE FOLDER LEVEL

The LEF must give the same outline and the same pins in the same order, each with its direction,
use and shapes, and each Liberty corner the same signal pins in the same order with their
directions. Antenna figures and timing may differ.
"""
import re
import sys

CORNERS = ("slow", "typical", "fast")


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


# Clock to output of each bit of an output bus at the slow corner: the larger of the first entries
# (least input slew and load) of its rise and fall tables
def output_delays(path, bus):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'pin\("(%s\[\d+\])"\)' % re.escape(bus), text)]
    delays = {}
    for index, (position, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[position:end]
        values = [float(match.group(1).split(",")[0]) for match in
                  re.finditer(r'cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{.*?values\s*\(\s*"([^"]*)"', body, re.S)]
        if not values:
            raise SystemExit(f"FAIL  {path}: {name} has no delay table")
        delays[name] = max(values)
    if not delays:
        raise SystemExit(f"FAIL  {path}: no bit of {bus}")
    return delays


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


def read_views(folder, level):
    size, pins = lef_pins(f"{folder}/{level}.lef")
    liberty = {corner: liberty_pins(f"{folder}/{level}_{corner}.lib") for corner in CORNERS}
    return size, pins, liberty


# Reference list: one line a LEF pin or shape and a Liberty pin
def write_reference(path, views, note):
    size, pins, liberty = views
    with open(path, "w") as out:
        out.write(f"# {note}\n")
        out.write("# Written by checks/view_pins.py write; compared by checks/view_pins.py compare\n")
        out.write(f"size {size[0]} {size[1]}\n")
        for name, direction, use, shapes in pins:
            out.write(f"pin {name} {direction} {use}\n")
            for layer, rect in shapes:
                out.write(f"shape {name} {layer} {' '.join(repr(value) for value in rect)}\n")
        for corner in CORNERS:
            for name, direction in liberty[corner]:
                out.write(f"liberty {corner} {name} {direction}\n")


def read_reference(path):
    size = None
    pins = []
    liberty = {corner: [] for corner in CORNERS}
    shapes = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "size" and len(fields) == 3:
            size = (fields[1], fields[2])
        elif fields[0] == "pin" and len(fields) == 4:
            direction, use = (None if value == "None" else value for value in fields[2:4])
            pins.append([fields[1], direction, use])
            shapes[fields[1]] = []
        elif fields[0] == "shape" and len(fields) == 7 and fields[1] in shapes:
            shapes[fields[1]].append((fields[2], tuple(float(value) for value in fields[3:7])))
        elif fields[0] == "liberty" and len(fields) == 4 and fields[1] in liberty:
            liberty[fields[1]].append((fields[2], fields[3]))
        else:
            raise SystemExit(f"FAIL  {path}:{number}: unparsed line")
    if size is None or not pins or not all(liberty.values()):
        raise SystemExit(f"FAIL  {path}: no size, LEF pin or Liberty pin of some corner")
    pins = [(name, direction, use, tuple(shapes[name])) for name, direction, use in pins]
    return size, pins, liberty


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "write":
        reference, folder, level, note = sys.argv[2:]
        write_reference(reference, read_views(folder, level), note)
        print(f"view pins: wrote {reference}")
        return
    if len(sys.argv) != 5 or sys.argv[1] != "compare":
        raise SystemExit(__doc__)
    reference, folder, level = sys.argv[2:]
    size_before, pins_before, liberty_before = read_reference(reference)
    size_after, pins_after, liberty_after = read_views(folder, level)
    failed = 0

    if size_before != size_after:
        print(f"FAIL  lef size: {size_after[0]} x {size_after[1]}, before {size_before[0]} x {size_before[1]}")
        failed += 1
    failed += compare("lef pins", pins_before, pins_after)
    if not failed:
        print(f"PASS  lef: {size_after[0]} x {size_after[1]} um, {len(pins_after)} pins with the same direction, use and shapes, in the same order")

    for corner in CORNERS:
        if compare(f"liberty {corner}", liberty_before[corner], liberty_after[corner]):
            failed += 1
        else:
            print(f"PASS  liberty {corner}: {len(liberty_after[corner])} signal pins with the same direction, in the same order")

    if level == "scene_convolver":
        delays = output_delays(f"{folder}/{level}_slow.lib", "m_axis_tdata")
        ordered = sorted(delays.items(), key=lambda item: item[1])
        print(f"view pins: m_axis_tdata clock to output at slow, {ordered[0][1]:.3f} ns ({ordered[0][0]}) to "
              f"{ordered[-1][1]:.3f} ns ({ordered[-1][0]}); bit 0 {delays['m_axis_tdata[0]']:.3f}, bit 12 {delays['m_axis_tdata[12]']:.3f}")
    print(f"view pins: {level}, {failed} failed")
    sys.exit(1 if failed else 0)


main()
