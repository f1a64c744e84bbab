"""Draws a placed DEF to a PNG with KLayout, because the router's save_image writes no file here.

Run as: klayout -zz -r scripts/layout_image.py -rd def=FILE -rd lefs="A B" -rd image=OUT.png
"""
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/0)"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_net_names = False
config.produce_inst_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(index).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(index).erase(shape)
layer_file = f"{flow_home}/platforms/ihp-sg13g2/sg13g2.lyp"
view.load_layer_props(layer_file)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
