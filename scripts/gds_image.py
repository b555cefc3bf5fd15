# -----------------------------------------------------------------------------
# gds_image.py : PNG picture of the final GDS
# -----------------------------------------------------------------------------
# klayout -zz -nc -rx -r scripts/gds_image.py -rd gds=FILE -rd png=FILE
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 900)
