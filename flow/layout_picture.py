"""Placed or routed layout picture"""

# Run as klayout -zz -r flow/layout_picture.py with -rd def_path=, lefs=,
# tech=, out=, width= and height=; -rd style=routed draws the wires of met2
# to met4 in place of the cell outlines.

import pya

# Layers to draw: cell outlines, macro obstructions, soft blockages and pins
STYLES = [
    ("prBoundary.boundary", 0x3050a0, 0x8098d0, 0),
    ("met4.drawing", 0x404040, 0x606060, 0),
    ("PLACEMENT_BLK", 0xd08020, 0xd08020, 5),
    ("met2.pin", 0xd02020, 0xd02020, 0),
    ("met3.pin", 0xd02020, 0xd02020, 0),
]

# Top-level shapes to leave out: the die outline and the power grid
HIDDEN_AT_TOP = ("prBoundary.boundary", "met1.drawing", "met4.drawing", "met5.drawing")

if globals().get("style", "placed") == "routed":
    STYLES = [
        ("prBoundary.boundary", 0x3050a0, 0xc0c8e0, 0),
        ("met2.drawing", 0xc02060, 0xc02060, 0),
        ("met3.drawing", 0x20a040, 0x20a040, 0),
        ("met4.drawing", 0xc09020, 0xc09020, 0),
    ]
    # met1 at the top level is mostly the rows' supply rails
    HIDDEN_AT_TOP = ("prBoundary.boundary", "met1.drawing", "met5.drawing")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

print(f"layout_picture: reading {def_path}")
view = pya.LayoutView()
view.load_layout(def_path, options, technology.name)
layout = view.cellview(0).layout()

# Replace the default layer list with the styles above
view.clear_layers()
for index in layout.layer_indexes():
    if layout.get_info(index).name in HIDDEN_AT_TOP:
        view.cellview(0).cell.shapes(index).clear()

for name, frame, fill, pattern in STYLES:
    found = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if not found:
        continue
    info = layout.get_info(found[0])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("grid-visible", "false")
if globals().get("style", "placed") == "routed":
    # Wires only: the cells' own met1 would cover the core, so the view
    # stays at the top level and draws no cell boxes
    view.set_config("cell-box-visible", "false")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
else:
    view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"layout_picture: wrote {out}")
