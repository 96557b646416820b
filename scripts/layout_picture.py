# Picture of a placed or routed level, drawn by KLayout from its DEF and the LEF views
# Run: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd extra_lefs="A.lef B.lef"] [-rd width=800]
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "%s.lef" % macro)
              for macro in ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")]
extra = globals().get("extra_lefs", "")
lef_files += [os.path.abspath(path) for path in extra.split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# Redraw as plain boxes: the die, macros and blocks, standard cells, and pins
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0, "die")
macro_layer = picture.layer(2, 0, "macros")
cell_layer = picture.layer(3, 0, "cells")
pin_layer = picture.layer(4, 0, "pins")
canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("fakeram") or name.startswith("fakeregfile") or name == "msc_slice":
        canvas.shapes(macro_layer).insert(box)
    elif not name.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(cell_layer).insert(box)
for index in layout.layer_indexes():
    # signal pins only: the supply pins are the M6 and M7 straps
    if layout.get_info(index).name in ("M2.PIN", "M3.PIN", "M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
colors = {"die": (0x404040, 0xffffff), "macros": (0x3060a0, 0x9fb8e0),
          "cells": (0x40a040, 0x40a040), "pins": (0xc02020, 0xc02020)}
for number, layer in enumerate(("die", "macros", "cells", "pins"), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.frame_color, properties.fill_color = colors[layer]
    properties.dither_pattern = 1 if layer == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

width = int(globals().get("width", "800"))
box = top.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(os.path.abspath(globals()["png"]), width, height)
