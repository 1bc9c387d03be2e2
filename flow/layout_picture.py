"""Small picture of the routed block from its DEF: macros, the density of the standard cells and the pins, drawn by KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--macros", required=True, help="macro masters, drawn filled")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
parser.add_argument("--bin", type=float, default=2.16, help="side of a density bin (um)")
args = parser.parse_args()

macros = args.macros.split()
lef_folder = os.path.join(args.platform, "lef")
lef_files = [os.path.join(lef_folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
lef_files += [os.path.join(lef_folder, f"{macro}.lef") for macro in macros]

# Size and class of every master
masters = {}
for path in lef_files:
    name = None
    kind = ""
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name, kind = words[1], ""
        elif name and words[:1] == ["CLASS"]:
            kind = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"]:
            masters[name] = (float(words[1]), float(words[3]), kind)
        elif name and words[:2] == ["END", name]:
            name = None

# Placed instances and pins of the DEF; the nets are not read
scale = None
die = None
cells = []
pins = []
section = None
entry = ""
with open(args.def_file) as handle:
    for line in handle:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS ") or line.startswith("PINS "):
                section = line.split()[0]
            elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                if cells and pins:
                    break
            continue
        if line.startswith("END " + section):
            section = None
            continue
        entry += line
        if not line.rstrip().endswith(";"):
            continue
        if section == "COMPONENTS":
            found = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
            if found:
                cells.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
        else:
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
            if name and layer and place and not supply:
                pins.append((name.group(1), layer.group(1), int(place.group(1)), int(place.group(2))))
        entry = ""
if scale is None or die is None or not cells or not pins:
    sys.exit(f"layout_picture: {args.def_file} lacks UNITS, DIEAREA, COMPONENTS or PINS")
unknown = sorted({master for master, *_ in cells if master not in masters})
if unknown:
    sys.exit(f"layout_picture: no LEF size for {' '.join(unknown[:10])}")

layout_view = lay.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout = layout_view.cellview(layout_view.create_layout(True)).layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("bucheon_ha")
layout_view.select_cell(top.cell_index(), 0)
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


# Cell area in square bins, without fillers, taps and decaps; the macros drawn whole
step = int(round(args.bin * scale))
columns = die.width() // step + 1
rows = die.height() // step + 1
area = [[0.0] * columns for _ in range(rows)]
macro_count = 0
cell_count = 0
for master, x, y, orient in cells:
    width, height, kind = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + int(round(width * scale)), y + int(round(height * scale)))
    if master in macros:
        shapes("macros").insert(box)
        macro_count += 1
    elif kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
        cell_count += 1
        center = box.center()
        area[(center.y - die.bottom) // step][(center.x - die.left) // step] += box.area()

# Density in five shades, from a tenth of the bin's area up; an emptier bin keeps the core's colour
limits = (0.1, 0.3, 0.45, 0.6, 0.75)
for row in range(rows):
    for column in range(columns):
        share = area[row][column] / (step * step)
        level = sum(1 for limit in limits if share >= limit) - 1
        if level < 0:
            continue
        left = die.left + column * step
        bottom = die.bottom + row * step
        shapes(f"density{level}").insert(db.Box(left, bottom, left + step, bottom + step) & die)

# Pins as marks across the edge, coloured by interface, long enough to show at this scale
mark = int(round(4.0 * scale))
thickness = int(round(0.15 * scale))
groups = (("link", r"^vl_"), ("mesh_stop", r"^ms_"), ("other", r""))
counts = {}
for name, layer, x, y in pins:
    group = next(label for label, pattern in groups if re.match(pattern, name))
    counts[group] = counts.get(group, 0) + 1
    if x <= die.left + mark or x >= die.right - mark:
        inner = die.left if x <= die.left + mark else die.right
        box = db.Box(inner - mark, y - thickness, inner + mark, y + thickness)
    else:
        inner = die.bottom if y <= die.bottom + mark else die.top
        box = db.Box(x - thickness, inner - mark, x + thickness, inner + mark)
    shapes(group).insert(box)
shapes("core").insert(die)

# Colours: pale core, blue density, orange macros, pins red (link), green (mesh stop) and dark grey
styles = [("core", 0xeeeeee, 0xb0b0b0)]
styles += [(f"density{level}", color, color) for level, color in enumerate(
    (0xd6e4f0, 0xa9c6e0, 0x7aa6cf, 0x4a80b8, 0x22558f))]
styles += [("macros", 0xf0a030, 0x7a4a00), ("link", 0xc0203a, 0xc0203a), ("mesh_stop", 0x1f8a3a, 0x1f8a3a),
           ("other", 0x333333, 0x333333)]
for name, fill, frame in styles:
    if name not in layers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[name] + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    layout_view.insert_layer(layout_view.end_layers(), node)

margin = mark * 2
target = db.DBox(die.enlarged(margin, margin)) * layout.dbu
height = int(round(args.width * target.height() / target.width()))
layout_view.max_hier()
layout_view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
print(f"layout_picture: {args.out}, {args.width} x {height} px, {macro_count} macros, "
      f"{cell_count} standard cells, pins "
      + ", ".join(f"{group} {count}" for group, count in counts.items()))
