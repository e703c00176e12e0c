# Top placement picture

import pya

# Read the DEF with the cell and slice LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_, options, True)
view.max_hier()

# Show cells, slices, M7 to M9 power straps and pins, and hide the rest
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "M7", "M9")) or name.startswith("*")
view.zoom_fit()
view.save_image(picture, 2400, 800)
print(f"Top picture: wrote {picture}")
