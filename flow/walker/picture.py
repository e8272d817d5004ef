# Walker layout picture from the GDS: routing layers M2 to M6
import pya

shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.zoom_fit()
view.save_image(png, 1270, 1100)
