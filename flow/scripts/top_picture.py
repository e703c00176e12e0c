# Top placement picture

import re

import pya

# Read the cell sizes from the LEFs
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
            sizes[name] = (float(width), float(height))

# Read the die and the placed components from the DEF
with open(def_) as placed:
    text = placed.read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S).group(1)

# Draw the die, the slices, the logic cells and the taps on layers of their own
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("nrc_top")
colours = {"die": 0xff808080, "slice": 0xff3050a0, "cell": 0xfff0c040, "tap": 0xff707070}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}
top.shapes(layers["die"]).insert(pya.Box(*die))
counts = dict.fromkeys(colours, 0)
pattern = r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for instance, master, x, y, orientation in re.findall(pattern, components, re.S):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master == "nrc_slice":
        group = "slice"
    elif master.startswith("TAPCELL"):
        group = "tap"
    else:
        group = "cell"
    x, y = int(x), int(y)
    top.shapes(layers[group]).insert(pya.Box(x, y, x + round(width * scale), y + round(height * scale)))
    counts[group] += 1

# Render the drawing through a file, colour the layers and save the picture
drawing = picture.rsplit(".", 1)[0] + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.add_missing_layers()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = list(colours)[properties.source_layer - 1]
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 700)
print(f"Top picture: {counts['slice']} slices, {counts['cell']} cells, {counts['tap']} taps, wrote {picture}")
