# Layout picture of a placed or routed level
#
# Run with: klayout -zz -rd def=LEVEL.def -rd out=PICTURE.png -rd lefs="CELLS.lef MACROS.lef ..." -r scripts/layout_picture.py
# Options: -rd width=PIXELS (the height follows the layout and its legend), -rd depth=N (hierarchy levels that name a
# unit, default 1)

import os
import re
import sys
import tempfile

import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x393b79, 0xad494a, 0x637939, 0x843c39, 0x7b4173, 0x3182bd, 0xe6550d]
MACRO_COLOUR = 0x404040
OTHER_COLOUR = 0xc0c0c0
OTHER = "(top)"
LEGEND_OTHER = "other cells"
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)", re.IGNORECASE)


def fail(message):
    print(f"picture: FAIL {message}", flush=True)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


# Read the size and class of every master
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        kind = None
        try:
            text = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                kind = None
            elif name and words[0] == "CLASS":
                kind = words[1]
                if name in masters:
                    masters[name] = (masters[name][0], masters[name][1], kind)
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name] = (float(words[1]), float(words[3]), kind)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# Read the die and the placed components of a DEF
def read_def(path, masters):
    units = None
    die = None
    components = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("COMPONENTS"):
                in_components = True
            elif stripped.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        components.append(match.groups())
                    pending = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, die, components


def unit_of(instance, depth):
    parts = instance.replace("\\", "").split(".")
    if len(parts) <= 1:
        parts = instance.replace("\\", "").split("/")
    if len(parts) <= 1:
        return OTHER
    return ".".join(parts[:min(depth, len(parts) - 1)])


# Load the inputs
def_path = option("def")
out = option("out")
masters = read_masters(option("lefs").split())
units, die, components = read_def(def_path, masters)
depth = int(globals().get("depth", "1"))
picture_width = int(globals().get("width", "600"))
print(f"picture: {len(components)} placed components in {def_path}", flush=True)

# Draw every cell as a box on a layer of its unit, and macros on their own layer
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
die_layer = layout.layer(pya.LayerInfo(0, 0, "die"))
macro_layer = layout.layer(pya.LayerInfo(1, 0, "macros"))
top.shapes(die_layer).insert(pya.Box(int(die[0]), int(die[1]), int(die[2]), int(die[3])))
unit_layers = {}
missing = set()
for name, master, x, y, orient in components:
    if master not in masters:
        missing.add(master)
        continue
    size_x, size_y, kind = masters[master]
    if FILLER.match(master):
        continue
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.Box(int(x), int(y), int(x) + int(size_x * units), int(y) + int(size_y * units))
    if kind == "BLOCK":
        top.shapes(macro_layer).insert(box)
        continue
    unit = unit_of(name, depth)
    if unit not in unit_layers:
        unit_layers[unit] = layout.layer(pya.LayerInfo(10 + len(unit_layers), 0, unit))
    top.shapes(unit_layers[unit]).insert(box)
if missing:
    fail(f"masters without a LEF: {' '.join(sorted(missing)[:5])}")

# Write the legend below the die in two columns: a swatch on each unit's layer, on the macros' and on the other cells',
# each beside its name
text_layer = layout.layer(pya.LayerInfo(2, 0, "legend"))
die_width = (die[2] - die[0]) / units
entries = [(unit, unit_layers[unit]) for unit in sorted(unit_layers) if unit != OTHER]
entries.append(("macros", macro_layer))
if OTHER in unit_layers:
    entries.append((LEGEND_OTHER, unit_layers[OTHER]))
longest = max(len(name) for name, _ in entries)
label = min(die_width / 26.0, die_width / 2.0 / (1.7 + 0.9 * longest))
rows = (len(entries) + 1) // 2
for number, (name, layer) in enumerate(entries):
    column, row = divmod(number, rows)
    x = die[0] / units + column * die_width / 2.0
    y = die[1] / units - (row + 1.5) * label * 1.7
    top.shapes(layer).insert(pya.DBox(x, y, x + label, y + label))
    top.shapes(text_layer).insert(pya.DText(name, pya.DTrans(pya.DVector(x + 1.6 * label, y)), label, 2))

# Colour the layers and save the picture
scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False).name
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.max_hier()
os.unlink(scratch)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("default-text-size", str(label))

# Colour each layer by its name: the die as a frame, macros dark grey, other cells light grey, units from the palette;
# the legend's layer is left blank, so that only its text shows, in the view's text colour
names = {layout.get_info(index).layer: layout.get_info(index).name for index in layout.layer_indexes()}
colours = {}
for number, unit in enumerate(unit for unit in sorted(unit_layers) if unit != OTHER):
    colours[unit] = PALETTE[number % len(PALETTE)]
    print(f"picture: {unit} #{colours[unit]:06x}", flush=True)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = names.get(node.source_layer, "")
    if name == "die":
        node.fill_color = 0xffffff
        node.frame_color = 0x000000
        node.dither_pattern = 1
    elif name == "legend":
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 1
    else:
        colour = {"macros": MACRO_COLOUR, OTHER: OTHER_COLOUR}.get(name, colours.get(name, 0x000000))
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
extent = top.dbbox()
picture_height = int(round(picture_width * extent.height() / extent.width()))
view.save_image(out, picture_width, picture_height)
print(f"picture: wrote {out}", flush=True)
