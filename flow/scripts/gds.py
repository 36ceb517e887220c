"""Routed DEF to GDS with the kit's cell and SRAM layouts merged in (klayout -zz -r)."""
import os
import sys
import time

import pya

start = time.time()
errors = []


# klayout exits with 0 on sys.exit("message"), so a failure prints and exits with 1
def fail(message):
    print(f"gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name):
    value = globals().get(name, "")
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def existing(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return os.path.abspath(path)


def_file = existing(argument("def"))
out_file = argument("out")
top_name = argument("top")
tech_file = existing(argument("tech"))
lef_files = [existing(path) for path in argument("lef").split()]
gds_files = [existing(path) for path in argument("gds").split()]

# a failed run leaves no GDS behind
if os.path.exists(out_file):
    os.remove(out_file)

# reader setup
# The platform's .lyt names its LEFs relative to the DEF's folder, and a DEF via whose LEF
# is not found is dropped with a warning only. We give absolute paths and count the vias.
# Placement blockages and regions are left out, since the layer map has no layer for them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
layer_map = config.layer_map
via_prefix = config.via_cellname_prefix

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} has no design {top_name}")

# layers of the DEF
for index in layout.layer_indexes():
    info = layout.get_info(index)
    logical = layer_map.logical(pya.LayerInfo(info.name)) if info.name else -1
    if logical < 0 or not layer_map.mapping(logical).is_equivalent(pya.LayerInfo(info.layer, info.datatype)):
        errors.append(f"DEF layer {info} is not in the layer map of {tech_file}")

# vias named in the DEF
via_names = set()
for path in lef_files:
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 1 and words[0] == "VIA":
                via_names.add(words[1])

# A token right after a point of a route is a via, unless it starts the next part.
route_words = {"(", "+", ";", "NEW", "RECT", "VIRTUAL", "MASK"}
unknown_vias = set()
def_vias = 0
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "VIAS":
            if words[0] == "-":
                via_names.add(words[1])
            continue
        if section is None:
            continue
        for i in range(1, len(words)):
            if section == "PINS":
                if words[i - 1] != "VIA":
                    continue
            elif words[i - 1] != ")" or words[i] in route_words:
                continue
            if words[i] not in via_names:
                unknown_vias.add(words[i])
            if words[i + 1:i + 2] == ["DO"]:
                def_vias += int(words[i + 2]) * int(words[i + 4])
            else:
                def_vias += 1

for name in sorted(unknown_vias):
    errors.append(f"via {name} of the DEF is defined in no LEF")

# masters and vias as read
masters = {}
layout_vias = 0
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith(via_prefix):
        layout_vias += instance.size()
    else:
        masters[child.name] = masters.get(child.name, 0) + instance.size()

if layout_vias != def_vias:
    errors.append(f"{def_vias} vias in the DEF, {layout_vias} in the layout")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()

# cell layouts
# Reading a GDS into the layout adds its shapes to the cells of the same name, so the
# masters that were cleared above get the kit's layouts. Every name may come from one file
# only, to avoid two libraries mixing in one cell.
sources = {}
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in sources:
            errors.append(f"cell {cell.name} is in {sources[cell.name]} and {path}")
        elif cell.name == top_name or cell.name.startswith(via_prefix):
            errors.append(f"cell {cell.name} of {path} has the name of a DEF cell")
        sources[cell.name] = path

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in gds_files:
    layout.read(path, gds_options)

# design only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

for cell in result.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")

merged = {}
for name in sorted(masters):
    if name not in sources:
        errors.append(f"master {name} is in none of the GDS files")
    else:
        merged.setdefault(sources[name], []).append(name)

if errors:
    for error in errors:
        print(f"gds: error: {error}", file=sys.stderr)
    sys.exit(1)

# stream out
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)

for path in gds_files:
    names = merged.get(path, [])
    print(f"gds: {len(names)} cells merged from {path}, {sum(masters[name] for name in names)} instances")
print(f"gds: {len(masters)} masters, {sum(masters.values())} instances, {layout_vias} vias as in the DEF")
print(f"gds: {out_file} written in {time.time() - start:.0f} s")
