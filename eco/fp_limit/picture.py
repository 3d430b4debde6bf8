# Picture of an ECO'd layout: released cells in grey, the cells that the ECO added in colour, and the M7 supply
# straps that it added in green.
# klayout -zz -r eco/fp_limit/picture.py -rd def_file=FINAL.def -rd released_def=RELEASED.def
#   -rd changes=CHANGES.tcl -rd lef_files='...' -rd out_file=PICTURE.png

import re

import pya


def read_sizes(paths):
    sizes = {}
    for path in paths.split():
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = 1000.0
    die = None
    components = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units)
    return die, components


def read_m7_straps(path, units=1000.0):
    straps = set()
    stripe = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = stripe.search(line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.add((int(width), int(x0), int(y0), int(x1), int(y1)))
    return {(w / units, x0 / units, y0 / units, x1 / units, y1 / units) for w, x0, y0, x1, y1 in straps}


sizes = read_sizes(lef_files)
die, components = read_components(def_file)
_, released = read_components(released_def)
listed = set(re.findall(r"^add_cell \{?([^ }]+)\}? ", open(changes).read(), re.M))

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "released": layout.layer(3, 0),
    "list": layout.layer(4, 0),
    "repair": layout.layer(5, 0),
    "strap": layout.layer(6, 0),
}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for name, (master, x, y) in components.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.216, 0.27))
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fakeregfile"):
        kind = "macro"
    elif name.replace("\\", "") in listed:
        kind = "list"
    elif name not in released:
        kind = "repair"
    else:
        kind = "released"
    # the cells of the change list and the repair cells are drawn larger, to be seen at the block's scale
    if kind in ("list", "repair"):
        box = box.enlarged(0.6, 0.6)
    top.shapes(layers[kind]).insert(box)

# straps of the repair stage, drawn three times their width
for width, x0, y0, x1, y1 in read_m7_straps(def_file) - read_m7_straps(released_def):
    half = 1.5 * width
    top.shapes(layers["strap"]).insert(pya.DBox(min(x0, x1) - half, min(y0, y1), max(x0, x1) + half, max(y0, y1)))

view.select_cell(top.cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {
    "die": ("#000000", 1, -1),
    "macro": ("#6f8fbf", 0, 0),
    "released": ("#d8d8d8", 0, 0),
    "repair": ("#f0a020", 0, 0),
    "list": ("#d01010", 0, 0),
    "strap": ("#20a040", 0, 0),
}
for kind in ("die", "macro", "released", "repair", "list", "strap"):
    colour, width, dither = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither if dither >= 0 else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])) + 20)
