# -----------------------------------------------------------------------------
# layout_image.py : PNG of a DEF with its LEF views
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_image.py -rd def=FILE -rd lefs="FILES" -rd png=FILE
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(width))
