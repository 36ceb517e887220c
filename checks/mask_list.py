# Masks that differ between two GDS files of one block
#
# Run by KLayout: klayout -zz -rd base=A.gds -rd new=B.gds -rd report=FILE -r checks/mask_list.py
# The check fails when a mask below mcon differs, since a metal-only revision may change only
# mcon and the metal and via layers above it.

import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

METAL_ONLY = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
NOT_MASKS = {"label", "pin", "model", "short", "net", "boundary", "areaid", "text", "prBoundary"}

layer_file = layer_properties  # noqa: F821 (set by -rd)
base_file = base  # noqa: F821
new_file = new  # noqa: F821
report_file = report  # noqa: F821


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match and " - " in name:
            names[(int(match.group(1)), int(match.group(2)))] = name.split(" - ")[0]
    return names


def kind_of(name):
    if name is None:
        return "unknown"
    layer, _, purpose = name.partition(".")
    if layer in NOT_MASKS or purpose in NOT_MASKS:
        return "no mask"
    if purpose == "drawing" and layer in METAL_ONLY:
        return "metal"
    return "base"


def shape_key(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    return "polygon " + str(shape.polygon)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


names = layer_names(layer_file)
layouts = {"base": load(base_file), "new": load(new_file)}
tops = {key: layout.top_cell() for key, layout in layouts.items()}
if tops["base"].name != tops["new"].name:
    sys.exit(f"mask list: top cells differ ({tops['base'].name}, {tops['new'].name})")

layers = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

# windows where a layer may differ, found cell by cell
windows = {layer: pya.Region() for layer in layers}


def index_of(layout, layer):
    return layout.find_layer(layer[0], layer[1])


def cell_layers(layout, cell):
    found = []
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            found.append((info.layer, info.datatype))
    return found


def cell_content(layout, cell):
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if shapes:
            content[(info.layer, info.datatype)] = shapes
    instances = sorted(
        f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}" for instance in cell.each_inst())
    return content, instances


# cells below the top with the same name must hold the same shapes and instances
changed_cells = set()
base_cells = {cell.name: cell for cell in layouts["base"].each_cell()}
new_cells = {cell.name: cell for cell in layouts["new"].each_cell()}
for name in set(base_cells) | set(new_cells):
    if name == tops["base"].name:
        continue
    if name not in base_cells or name not in new_cells:
        changed_cells.add(name)
    elif cell_content(layouts["base"], base_cells[name]) != cell_content(layouts["new"], new_cells[name]):
        changed_cells.add(name)

# shapes and instances of the top cell
for layer in layers:
    shapes = {}
    for key, layout in layouts.items():
        index = index_of(layout, layer)
        shapes[key] = {}
        if index is None:
            continue
        for shape in tops[key].shapes(index).each():
            shapes[key].setdefault(shape_key(shape), []).append(shape.bbox())
    for key in ("base", "new"):
        other = shapes["new" if key == "base" else "base"]
        for text, boxes in shapes[key].items():
            if len(other.get(text, [])) != len(boxes):
                for box in boxes:
                    windows[layer].insert(box)

placed = {}
for key, layout in layouts.items():
    placed[key] = {}
    for instance in tops[key].each_inst():
        cell = layout.cell(instance.cell_index)
        text = f"{cell.name} {instance.dcplx_trans}"
        placed[key].setdefault(text, []).append((key, instance))
layer_cache = {}
for key in ("base", "new"):
    other = placed["new" if key == "base" else "base"]
    for text, instances in placed[key].items():
        cell_name = text.split(" ")[0]
        if len(other.get(text, [])) == len(instances) and cell_name not in changed_cells:
            continue
        for owner, instance in instances:
            layout = layouts[owner]
            if (owner, instance.cell_index) not in layer_cache:
                layer_cache[(owner, instance.cell_index)] = cell_layers(layout, layout.cell(instance.cell_index))
            for layer in layer_cache[(owner, instance.cell_index)]:
                windows[layer].insert(instance.bbox())

# geometry inside the windows
# Two shape lists that differ can still draw the same mask, for example a via's li1 enclosure
# inside a cell's li1 pin, so each layer with a window is compared merged, by XOR.
rows = []
failed = False
for layer in sorted(layers):
    name = names.get(layer)
    kind = kind_of(name)
    label = name or f"{layer[0]}/{layer[1]}"
    if windows[layer].is_empty():
        rows.append((label, layer, kind, "same", 0.0, []))
        continue
    area = windows[layer].merged().sized(1000)
    merged = {}
    for key, layout in layouts.items():
        index = index_of(layout, layer)
        region = pya.Region()
        if index is not None:
            shapes = pya.RecursiveShapeIterator(layout, tops[key], index, area, True)
            region = pya.Region(shapes) & area
        merged[key] = region
    difference = merged["base"] ^ merged["new"]
    state = "same merged" if difference.is_empty() else "differs"
    um2 = difference.area() * layouts["base"].dbu ** 2
    places = [box.to_dtype(layouts["base"].dbu) for box in list(difference.merged().each())[:5]]
    rows.append((label, layer, kind, state, um2, places))

with open(report_file, "w") as stream:
    stream.write(f"base {base_file}\nnew  {new_file}\n\n")
    stream.write(f"{'layer':<22} {'gds':>7} {'kind':<8} {'state':<12} {'xor um2':>12}\n")
    masks = []
    for label, layer, kind, state, um2, places in rows:
        stream.write(f"{label:<22} {layer[0]:>3}/{layer[1]:<3} {kind:<8} {state:<12} {um2:12.3f}\n")
        if state == "differs" and kind != "no mask":
            masks.append(label)
        if kind == "unknown":
            stream.write(f"  {label}: not in the kit's layer table, so it cannot be classified\n")
            failed = True
        elif kind == "base" and state == "differs":
            stream.write(f"  {label}: a mask below mcon differs, at {', '.join(str(place) for place in places)}\n")
            failed = True
    stream.write(f"\nmasks that change: {', '.join(masks) if masks else 'none'}\n")
    stream.write(f"changed cells below the top: {', '.join(sorted(changed_cells)) or 'none'}\n")
    stream.write("mask list: " + ("FAIL" if failed else "pass") + "\n")

print(open(report_file).read())
sys.exit(1 if failed else 0)
