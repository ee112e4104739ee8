#!/usr/bin/env python3
"""Pins of a level's hand-off views against reference lists.

Usage: view_pins.py write REFERENCE FOLDER DESIGN "NOTE"
       view_pins.py compare FORM_REFERENCE POSITION_REFERENCE FOLDER LEVEL [DESIGN]
       view_pins.py moves OLD_REFERENCE NEW_REFERENCE

The form reference is the release whose pins the level keeps. Against it every LEF pin must come
in the same order with the same direction and use, each signal shape on the same layer with the
same width and height, on the same side and in the same order along that side, and every supply
pin on the same layers with stripes of the same width and direction. Each Liberty corner must
give the same signal pins in the same order with their directions. The position reference is
written from the current release's build: the outline and every shape must equal it. On the
tile, the south edge's pins also keep the form reference's x positions, and each chain output
sits at exactly its input's offset. A level whose pins keep another outline's form (the strip
derivative keeps the L's) takes the sides and the order along each side from its own plan
instead. The views are named after the design, which is the level unless given.
"""
import fnmatch
import re
import sys

CORNERS = ("slow", "typical", "fast")

# Sides of the strip derivative's signal pins, and their order along each side from its south or
# west end: on the west edge the scan inputs level with the configuration channel and the sample
# input at the foot of the SRAM stack, on the east edge the sample output and the scan outputs
# beside the last tile, and on the north edge the control port over the SRAM region's west column,
# the configuration reset, clocks and scan enable at the middle of the die and the core reset over
# tile 3. A bus comes in bit order.
PLANS = {
    "scene_convolver_strip": {
        "west": ("scan_in*", "s_axis_tvalid", "s_axis_tuser", "s_axis_tdata*"),
        "east": ("m_axis_tvalid", "m_axis_tuser", "m_axis_tdata*", "scan_out*"),
        "north": ("s_axil_awvalid", "s_axil_awready", "s_axil_awaddr*",
                  "s_axil_wvalid", "s_axil_wready", "s_axil_wstrb*", "s_axil_wdata*",
                  "s_axil_bvalid", "s_axil_bready", "s_axil_bresp*",
                  "s_axil_arvalid", "s_axil_arready", "s_axil_araddr*",
                  "s_axil_rvalid", "s_axil_rready", "s_axil_rresp*", "s_axil_rdata*",
                  "cfg_rst_n", "clk", "cfg_clk", "scan_en", "rst_n"),
    },
}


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
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL  {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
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


def outline_side(rect, size, notched=True):
    x0, y0, x1, y1 = rect
    width, height = (float(value) for value in size)
    if abs(x0) < 1e-6:
        return "west"
    if abs(x1 - width) < 1e-6:
        return "east"
    if abs(y0) < 1e-6:
        return "south"
    if abs(y1 - height) < 1e-6:
        return "north"
    if not notched:
        return "inside"
    # On the L's inner edges: a pin drawn across a vertical edge is on the notch's west edge
    return "notch west" if x1 - x0 > y1 - y0 else "notch south"


def is_supply(pin):
    return pin[2] in ("POWER", "GROUND")


def signal_form(pin, size):
    name, direction, use, shapes = pin
    dimensions = tuple((layer, round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3)) for layer, rect in shapes)
    sides = tuple(outline_side(rect, size) for _, rect in shapes)
    return (name, direction, use, dimensions, sides)


# A supply pin's stripes: layer, width across the stripe and whether it runs horizontally
def supply_form(pin):
    name, direction, use, shapes = pin
    stripes = set()
    for layer, (x0, y0, x1, y1) in shapes:
        horizontal = x1 - x0 >= y1 - y0
        stripes.add((layer, round(min(x1 - x0, y1 - y0), 3), "horizontal" if horizontal else "vertical"))
    return (name, direction, use, tuple(sorted(stripes)))


def side_orders(pins, size, notched=True):
    orders = {}
    for pin in pins:
        if is_supply(pin) or not pin[3]:
            continue
        layer, rect = pin[3][0]
        side = outline_side(rect, size, notched)
        along = (rect[1] + rect[3]) / 2 if side in ("west", "east", "notch west") else (rect[0] + rect[2]) / 2
        orders.setdefault(side, []).append((along, pin[0]))
    return {side: [name for _, name in sorted(entries)] for side, entries in orders.items()}


# Signal pin names in Tcl's dictionary order, as the pin scripts sort a bus
def dictionary_key(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.split(r"(\d+)", name)]


# The plan's order along each side, for the signal pins of the form reference
def plan_orders(plan, pins):
    names = [pin[0] for pin in pins if not is_supply(pin)]
    orders = {}
    placed = set()
    for side, patterns in plan.items():
        for pattern in patterns:
            group = sorted((name for name in names if fnmatch.fnmatchcase(name, pattern) and name not in placed),
                           key=dictionary_key)
            if not group:
                raise SystemExit(f"FAIL  plan: no pin matches {pattern}")
            orders.setdefault(side, []).extend(group)
            placed.update(group)
    unplanned = sorted(set(names) - placed)
    if unplanned:
        raise SystemExit(f"FAIL  plan: {len(unplanned)} signal pins on no side of the plan, the first {unplanned[:5]}")
    return orders


def compare_form(before, after, plan=None):
    size_before, pins_before = before
    size_after, pins_after = after
    # a level with a plan of its own is a rectangle, so a pin off its edges is on no side
    notched = plan is None
    names_before = [pin[0] for pin in pins_before]
    names_after = [pin[0] for pin in pins_after]
    if names_before != names_after:
        missing = sorted(set(names_before) - set(names_after))
        added = sorted(set(names_after) - set(names_before))
        print(f"FAIL  lef form: pin list differs (missing {missing[:5]}, added {added[:5]}, or reordered)")
        return 1
    if plan is None:
        orders_before = side_orders(pins_before, size_before)
        planned_sides = {}
    else:
        orders_before = plan_orders(plan, pins_before)
        planned_sides = {name: side for side, names in orders_before.items() for name in names}
    changed = []
    for old, new in zip(pins_before, pins_after):
        if is_supply(old) != is_supply(new):
            changed.append(old[0])
        elif is_supply(old):
            if supply_form(old) != supply_form(new):
                changed.append(old[0])
        elif plan is None:
            if signal_form(old, size_before) != signal_form(new, size_after):
                changed.append(old[0])
        else:
            sides = {outline_side(rect, size_after, notched) for _, rect in new[3]}
            if signal_form(old, size_before)[:4] != signal_form(new, size_after)[:4] or sides != {planned_sides[old[0]]}:
                changed.append(old[0])
    orders_after = side_orders(pins_after, size_after, notched)
    reordered = sorted(side for side in set(orders_before) | set(orders_after)
                       if orders_before.get(side) != orders_after.get(side))
    if changed:
        print(f"FAIL  lef form: {len(changed)} pins differ in direction, use, layer, shape or side, the first {changed[:5]}")
    if reordered:
        print(f"FAIL  lef form: pins in another order along the {', '.join(reordered)} side")
    if changed or reordered:
        return 1
    signals = sum(1 for pin in pins_after if not is_supply(pin))
    sides = "side in the same order along each side" if plan is None else \
        "the plan's side and order along the " + ", ".join(sorted(orders_after)) + " sides"
    print(f"PASS  lef form: {len(pins_after)} pins in the same order, {signals} signal pins with the same direction, "
          f"layer and shape, {sides}, supply stripes alike")
    return 0


def compare_positions(before, after):
    size_before, pins_before = before
    size_after, pins_after = after
    failed = 0
    if size_before != size_after:
        print(f"FAIL  lef positions: size {size_after[0]} x {size_after[1]}, reference {size_before[0]} x {size_before[1]}")
        failed = 1
    if compare("lef positions", pins_before, pins_after):
        failed = 1
    if not failed:
        print(f"PASS  lef positions: {size_after[0]} x {size_after[1]} um, every shape of {len(pins_after)} pins as in the reference")
    return failed


# The tile's south pins at the form reference's x positions
def compare_south(before, after):
    size_before, pins_before = before
    size_after, pins_after = after
    old = {pin[0]: [(layer, rect[0], rect[2]) for layer, rect in pin[3]] for pin in pins_before
           if not is_supply(pin) and outline_side(pin[3][0][1], size_before) == "south"}
    new = {pin[0]: [(layer, rect[0], rect[2]) for layer, rect in pin[3]] for pin in pins_after
           if not is_supply(pin) and outline_side(pin[3][0][1], size_after) == "south"}
    moved = sorted(name for name in old if new.get(name) != old[name])
    if not old or moved:
        print(f"FAIL  south x: {len(moved)} of {len(old)} south pins off the reference's x, the first {moved[:5]}")
        return 1
    print(f"PASS  south x: {len(old)} south pins at the reference's x positions")
    return 0


# Each west pin NAME_in... and its east twin NAME_out... at the same offset
def compare_pairs(after):
    size, pins = after
    shapes = {pin[0]: pin[3] for pin in pins if not is_supply(pin)}
    pairs = 0
    broken = []
    for name, pin_shapes in shapes.items():
        if outline_side(pin_shapes[0][1], size) != "west":
            continue
        twin = re.sub(r"_in(_|\[|$)", r"_out\1", name, count=1)
        twin_shapes = shapes.get(twin)
        pairs += 1
        if (not twin_shapes or outline_side(twin_shapes[0][1], size) != "east"
                or [(layer, rect[1], rect[3]) for layer, rect in pin_shapes]
                != [(layer, rect[1], rect[3]) for layer, rect in twin_shapes]):
            broken.append(name)
    if not pairs or broken:
        print(f"FAIL  chain offsets: {len(broken)} of {pairs} west pins without an east twin at the same offset, the first {sorted(broken)[:5]}")
        return 1
    print(f"PASS  chain offsets: {pairs} west pins, each with its east twin at the same offset and layer")
    return 0


# Pins that moved between two references, as reStructuredText table rows: each run of pins along
# one side that moved by the same amount is one row, with the old and new centre of its ends
def print_moves(old_reference, new_reference, old_name="Release 4.0", new_name="Release 5.0"):
    old_size, old_pins, _ = read_reference(old_reference)
    new_size, new_pins, _ = read_reference(new_reference)
    old_shapes = {pin[0]: pin[3][0][1] for pin in old_pins if not is_supply(pin)}
    rows = []
    for pin in new_pins:
        if is_supply(pin) or pin[0] not in old_shapes:
            continue
        old, new = old_shapes[pin[0]], pin[3][0][1]
        centre_old = ((old[0] + old[2]) / 2, (old[1] + old[3]) / 2)
        centre_new = ((new[0] + new[2]) / 2, (new[1] + new[3]) / 2)
        side = outline_side(new, new_size)
        along = centre_new[1] if side in ("west", "east", "notch west") else centre_new[0]
        shift = (round(centre_new[0] - centre_old[0], 2), round(centre_new[1] - centre_old[1], 2))
        rows.append((side, along, pin[0], centre_old, centre_new, shift))
    rows.sort()
    groups = []
    for row in rows:
        if groups and groups[-1][-1][0] == row[0] and groups[-1][-1][5] == row[5]:
            groups[-1].append(row)
        else:
            groups.append([row])
    print(f"   * - Pins\n     - Side\n     - {old_name} (x, y)\n     - {new_name} (x, y)\n     - Moved by (x, y)")
    for group in groups:
        first, last = group[0], group[-1]
        names = first[2] if len(group) == 1 else f"{first[2]} to {last[2]} ({len(group)} pins)"
        def span(index):
            start, end = first[index], last[index]
            if len(group) == 1:
                return f"{start[0]:.2f}, {start[1]:.2f}"
            return f"{start[0]:.2f}, {start[1]:.2f} to {end[0]:.2f}, {end[1]:.2f}"
        print(f"   * - {names}\n     - {first[0]}\n     - {span(3)}\n     - {span(4)}\n"
              f"     - {first[5][0]:.2f}, {first[5][1]:.2f}")


def main():
    if len(sys.argv) in (4, 6) and sys.argv[1] == "moves":
        print_moves(*sys.argv[2:])
        return
    if len(sys.argv) == 6 and sys.argv[1] == "write":
        reference, folder, design, note = sys.argv[2:]
        write_reference(reference, read_views(folder, design), note)
        print(f"view pins: wrote {reference}")
        return
    if len(sys.argv) not in (6, 7) or sys.argv[1] != "compare":
        raise SystemExit(__doc__)
    form_reference, position_reference, folder, level = sys.argv[2:6]
    design = sys.argv[6] if len(sys.argv) == 7 else level
    form_size, form_pins, form_liberty = read_reference(form_reference)
    position_size, position_pins, _ = read_reference(position_reference)
    size, pins, liberty = read_views(folder, design)
    failed = 0

    failed += compare_form((form_size, form_pins), (size, pins), PLANS.get(level))
    failed += compare_positions((position_size, position_pins), (size, pins))
    if level == "scatter_tile":
        failed += compare_south((form_size, form_pins), (size, pins))
        failed += compare_pairs((size, pins))

    for corner in CORNERS:
        if compare(f"liberty {corner}", form_liberty[corner], liberty[corner]):
            failed += 1
        else:
            print(f"PASS  liberty {corner}: {len(liberty[corner])} signal pins with the same direction, in the same order")

    if design == "scene_convolver":
        delays = output_delays(f"{folder}/{design}_slow.lib", "m_axis_tdata")
        ordered = sorted(delays.items(), key=lambda item: item[1])
        print(f"view pins: m_axis_tdata clock to output at slow, {ordered[0][1]:.3f} ns ({ordered[0][0]}) to "
              f"{ordered[-1][1]:.3f} ns ({ordered[-1][0]}); bit 0 {delays['m_axis_tdata[0]']:.3f}, bit 12 {delays['m_axis_tdata[12]']:.3f}")
    print(f"view pins: {level}, {failed} failed")
    sys.exit(1 if failed else 0)


main()
