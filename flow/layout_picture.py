# Layout picture of the final GDS for the README
#
# Run with: klayout -zz -rd gds=GDS -rd layers=LYP -rd out=PNG -r flow/layout_picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()

# The supply straps on Metal5 and TopMetal1 cover the whole core at this
# size, so only the lower signal metals, the macro outlines and the block
# boundary stay visible.
shown = ("Metal2.drawing", "Metal3.drawing", "prBoundary")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = properties.name.startswith(shown)
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(out, 900, 566, 0, 0, 0, pya.DBox(), False)
