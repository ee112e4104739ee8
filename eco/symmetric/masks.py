# Masks that a change altered: the two GDS compared layer by layer, cell by cell, in KLayout
#
# Run as klayout -b -zz -r masks.py with MASKS_BEFORE, MASKS_AFTER, MASKS_TOP and MASKS_OUT. The
# layer names come from the kit's layer properties; a layer that has no name there is listed by
# its number. A layer counts as changed when any cell holds a shape on it in one GDS and not in
# the other, or when a placement of a cell (a via or a standard cell) that draws on it is in one
# GDS only.
import os
import re
import sys

import pya


def fail(message):
    print(f"masks: {message}")
    sys.exit(1)


before_path = os.environ["MASKS_BEFORE"]
after_path = os.environ["MASKS_AFTER"]
top = os.environ["MASKS_TOP"]
out = os.environ["MASKS_OUT"]
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

names = {}
text = open(properties).read()
for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    source = re.search(r"<source>([^<]*)</source>", entry)
    name = re.search(r"<name>([^<]*)</name>", entry)
    if not source or not name:
        continue
    number = re.match(r"\s*(?:[^ ]+ )?(\d+)/(\d+)", source.group(1))
    if number and name.group(1).strip():
        names.setdefault((int(number.group(1)), int(number.group(2))), name.group(1).strip())

before = pya.Layout()
before.read(before_path)
after = pya.Layout()
after.read(after_path)
for layout, path in ((before, before_path), (after, after_path)):
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")

changed = {}
placements = []


diff = pya.LayoutDiff()
def layer_key():
    info = diff.layer_info_a()
    if info is None or (info.layer < 0 and not info.name):
        info = diff.layer_info_b()
    return (info.layer, info.datatype)


def shapes_differ(*arguments):
    key = layer_key()
    changed.setdefault(key, set()).add(current["cell"])


def layer_only(*arguments):
    key = layer_key()
    changed.setdefault(key, set()).add(current["cell"])


def cell_layers(layout, cell_index):
    """Layers on which a placed cell and its children draw."""
    cell = layout.cell(cell_index)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def placed(layout, instance):
    name = layout.cell(instance.cell_index).name
    placements.append(name)
    for key in cell_layers(layout, instance.cell_index):
        changed.setdefault(key, set()).add(f"{current['cell']} ({name} placed)")


def instance_before(instance, *arguments):
    placed(before, instance)


def instance_after(instance, *arguments):
    placed(after, instance)


current = {"cell": ""}


def begin_cell(cell_a, cell_b):
    current["cell"] = cell_a.name if cell_a is not None else cell_b.name


diff.on_begin_cell = begin_cell
for event in ("on_box_in_a_only", "on_box_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only",
              "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
              "on_edge_in_a_only", "on_edge_in_b_only"):
    setattr(diff, event, shapes_differ)
diff.on_layer_in_a_only = layer_only
diff.on_layer_in_b_only = layer_only
diff.on_instance_in_a_only = instance_before
diff.on_instance_in_b_only = instance_after
diff.on_cell_in_a_only = lambda cell: placements.append(cell.name)
diff.on_cell_in_b_only = lambda cell: placements.append(cell.name)

same = diff.compare(before.cell(before.cell_by_name(top)), after.cell(after.cell_by_name(top)),
                    pya.LayoutDiff.Verbose | pya.LayoutDiff.SmartCellMapping)

all_layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        all_layers.add((info.layer, info.datatype))

lines = [f"# Layers of {os.path.basename(after_path)} that differ from {os.path.basename(before_path)}",
         "# Written by eco/symmetric/masks.py", "# layer/datatype  name  state  cells"]
for key in sorted(all_layers):
    name = names.get(key, "")
    cells = sorted(changed.get(key, set()))
    state = "changed" if cells else "same"
    lines.append(f"{key[0]}/{key[1]}  {name or '-'}  {state}  {' '.join(cells[:5])}{' ...' if len(cells) > 5 else ''}")
kinds = sorted(set(placements))
lines.append(f"# placements that differ: {len(placements)}, of {len(kinds)} cells: {' '.join(kinds)}")
with open(out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
changed_names = sorted({names.get(key, f"{key[0]}/{key[1]}") for key in changed})
print(f"masks: {len(changed)} of {len(all_layers)} layers changed: {' '.join(changed_names)}")
print(f"masks: {len(placements)} cell placements differ")
if same:
    print("masks: the two GDS are the same")
