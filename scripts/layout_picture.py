# ----------------------------------------------------------------------------
# layout_picture.py
# PNG of a placed DEF, cells coloured by module
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A,B,... -rd png=FILE
#   [-rd width=PIXELS] [-rd depth=LEVELS] [-rd merge=1]

import re
import pya

# Cell sizes from the LEFs (the -rd values are globals, so locals avoid their names)
picture_width = int(globals().get("width", "800"))
sizes = {}
for lef in [name for name in lefs.split(",") if name]:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Placed components and the die from the DEF
units = 1000.0
die = None
placed = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
section = None
for line in open(globals()["def"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
               max(numbers[0::2]) / units, max(numbers[1::2]) / units)
    elif line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section == "components":
        match = component.match(line)
        if match:
            name, master, _, x, y, orient = match.groups()
            placed.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))

# Group the cells by module
levels = int(globals().get("depth", "1"))
boxes = {}
for name, master, x, y, orient in placed:
    cell_width, cell_height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        group = "taps"
    elif cell_width > 10 and cell_height > 10:
        group = "macros"
    elif "." in name or "/" in name:
        group = ".".join(name.replace("/", ".").split(".")[:levels])
        if globals().get("merge", "0") == "1":
            group = group.rstrip("0123456789")
    else:
        group = "gates"
    boxes.setdefault(group, []).append(pya.DBox(x, y, x + cell_width, y + cell_height))

# Layers listed first are drawn on top, so the grey gates go last
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
named = sorted(group for group in boxes if group not in ("taps", "gates", "macros"))
order = named + [group for group in ("macros", "taps", "gates") if group in boxes]
layers = {}
for group in order:
    layers[group] = picture.layer(len(layers) + 1, 0, group)
    for box in boxes[group]:
        canvas.shapes(layers[group]).insert(box)
frame = picture.layer(101, 0, "die")
canvas.shapes(frame).insert(pya.DBox(*die))

# Gates of a flat netlist carry no module name, so they stay grey
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939]
colours = {layers[group]: palette[number % len(palette)] for number, group in enumerate(named)}
colours[layers.get("macros", -1)] = 0x505050
colours[layers.get("taps", -1)] = 0xa0a0a0
colours[layers.get("gates", -1)] = 0xdcdcdc
colours[frame] = 0x000000

# Draw
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    colour = colours.get(props.layer_index(), 0x000000)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if props.layer_index() == frame else 0
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_box(pya.DBox(*die))
view.save_image(png, picture_width, max(1, int(picture_width * (die[3] - die[1]) / (die[2] - die[0]))))
print("legend: " + ", ".join(f"{group} #{colours[layers[group]]:06x} ({len(boxes[group])})" for group in order))
