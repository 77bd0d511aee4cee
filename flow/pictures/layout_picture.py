# Layout picture of a placed or routed design
# Run as: klayout -zz -r flow/pictures/layout_picture.py -rd def=D.def -rd lefs=A.lef,B.lef -rd out=P.png

import pya

width = int(globals().get("width", "1600"))
height = int(globals().get("height", "400"))

# Read the DEF with every LEF it needs
print("picture: reading {}".format(globals()["def"]))
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = globals()["lefs"].split(",")
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Show outlines and pins only
shown = globals().get("show", "OUTLINE,M4.PIN,M5.PIN").split(",")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# White background, whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Save
view.save_image(globals()["out"], width, height)
print("picture: wrote {}".format(globals()["out"]))
