"""GDS of the routed block: the final DEF with the cells' own layouts, streamed by KLayout."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--macros", default="", help="macros that have no layout and stay as their LEF abstract")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.abspath(args.platform)
macros = args.macros.split()
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")

# Reader settings of the platform's technology, with the LEFs by absolute path, since the
# technology's own paths count from the DEF's folder and would lose the vias.
technology = db.Technology.technology_from_xml(open(technology_file).read())
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_folder = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")
] + [os.path.join(lef_folder, f"{macro}.lef") for macro in macros]
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF views that the DEF reader made
library = db.Layout()
for tag in ("R", "L", "SL"):
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.is_proxy():
        continue
    name = cell.name
    if name in macros:
        continue
    source = library.cell(name)
    if source is None:
        # Via cells of the DEF carry their own shapes
        if re.match(r"^(VIA|via|V\d)", name) or cell.child_cells() == 0 and not cell.is_empty() and name not in (
                c.name for c in layout.each_top_cell()):
            continue
        missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# Pin shapes of the top on the drawn metal too, so that wires at the next level meet them.
# ASAP7 keeps pins on datatype 251 and drawn metal on 0 (sky130's pair is 16 and 20).
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251 or not 19 <= info.layer <= 90:
        continue
    pins = layout.layer(info)
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

print(f"gds: {replaced} cell layouts merged, {copied} pin shapes copied to drawn metal")
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)[:20]), file=sys.stderr)
    sys.exit(1)

layout.write(args.out)
print(f"gds: wrote {args.out}")
