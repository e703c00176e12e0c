# Routed layout picture, of the slice or, with -rd level=top, of the top
import pya

# Show the routing layers M2 to M6 only, each in its own colour; the top adds M7
colours = {20: 0xff3060c0, 30: 0xff30a050, 40: 0xffd08020, 50: 0xffc03070, 60: 0xff7040b0}
size = (800, 370)
if globals().get("level") == "top":
    colours[70] = 0xff208080
    size = (1400, 428)

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    layer = properties.source_layer
    properties.visible = layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 1
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()
if globals().get("level") == "top":
    view.zoom_box(view.active_cellview().layout().top_cell().dbbox())
view.save_image(png, *size)
print("wrote", png)
