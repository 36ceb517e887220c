"""Layout picture of a stage's DEF, for the README and runs/ (klayout -zz -r, with -rd def= -rd out=)."""
import os
import re
import pya

def_file = globals().get("def")
out_file = globals().get("out")
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/sky130hd/lef"
sram_lef = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref/sky130_sram_macros/lef"

# optional views of a routed layout
# layers="met3 met4" keeps those layers, and nets="clknet_.*" the wires of matching nets.
# Either one drops the standard cells, the supply nets and every via (vias carry no net
# name), and draws outlines hollow, so that signal wires and the clock tree show.
shown_layers = globals().get("layers", "").split()
shown_nets = globals().get("nets", "")
wires_only = bool(shown_layers or shown_nets)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    platform + "/sky130_fd_sc_hd.tlef",
    platform + "/sky130_fd_sc_hd_merged.lef",
    sram_lef + "/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]
config.produce_special_routes = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_net_names = wires_only
config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# wires only
# The reader draws special wiring even with produce_special_routes off, so the supply
# nets are taken from the DEF and dropped by name.
if wires_only:
    supplies = set()
    section = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                section = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif section and words[:1] == ["-"]:
                supplies.add(words[1])

    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(("sky130_fd_sc_hd__", "VIA_")):
            instance.delete()

    for index in list(layout.layer_indexes()):
        name = layout.get_info(index).name
        if shown_layers and name != "OUTLINE" and name.split(".")[0] not in shown_layers:
            layout.delete_layer(index)

    pattern = re.compile(shown_nets or ".*")
    matches = {0: True}
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        kept = pya.Shapes()
        for shape in shapes.each():
            if shape.prop_id not in matches:
                net = dict(layout.properties(shape.prop_id)).get("net")
                matches[shape.prop_id] = net is None or (net not in supplies and bool(pattern.fullmatch(net)))
            if matches[shape.prop_id]:
                kept.insert(shape)
        shapes.assign(kept)

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
if wires_only:
    layer = view.begin_layers()
    while not layer.at_end():
        if layer.current().source_name == "OUTLINE":
            properties = layer.current().dup()
            properties.dither_pattern = 1
            properties.fill_color = 0x404040
            properties.frame_color = 0x404040
            view.set_layer_properties(layer, properties)
        layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, 900, 620)
