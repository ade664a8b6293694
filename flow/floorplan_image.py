# Floorplan picture of the routed block, without wiring. Run by KLayout:
#   klayout -zz -rd def_file=DEF -rd lef_files="..." -rd out_file=PNG -r flow/floorplan_image.py

import re
import sys

import pya

IMAGE_WIDTH = 1600
ROW_HEIGHT_UM = 0.27
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
MACRO_NAME = re.compile(r"^u_bank_([a-z]+)\.u_sram(\d+)\.")
BANK_COLORS = {
    "eig": 0x4e9a06,
    "wka": 0xc17d11,
    "tgt": 0x5c3566,
    "wkb": 0xa40000,
    "hgt": 0x06787a,
}
CELL_COLOR = 0x8c8c8c
GAP_COLOR = 0x3465a4


def fail(message):
    print(f"floorplan image: {message}")
    sys.exit(1)


# Placement only, each cell as its LEF outline
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_inst_names = True
for kind in ("routing", "special_routing", "via_geometry", "pins", "lef_pins",
             "obstructions", "blockages", "labels", "net_names", "regions"):
    setattr(config, f"produce_{kind}", False)
options = pya.LoadLayoutOptions()
options.lefdef_config = config
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
die = top.bbox()
dbu = design.dbu

# Logic cells and macros. A macro is a cell taller than twenty rows, and its
# bank and index come from the instance name.
cells = pya.Region()
macros = []
for instance in top.each_inst():
    master = instance.cell
    if master.name.startswith("VIA") or PHYSICAL_CELLS.match(master.name):
        continue
    if master.bbox().empty():
        fail(f"no LEF outline for {master.name}")
    if master.bbox().height() * dbu < 20 * ROW_HEIGHT_UM:
        cells.insert(instance.bbox())
        continue
    name = instance.property(1) or ""
    found = MACRO_NAME.match(name)
    if found is None or found.group(1) not in BANK_COLORS:
        fail(f"macro {name} is in no known bank")
    macros.append((instance.bbox(), found.group(1), found.group(2)))
if len(macros) != 4 * len(BANK_COLORS):
    fail(f"{len(macros)} macros, expected {4 * len(BANK_COLORS)}")

# At 0.4 um a pixel, single rows would show as stripes. Closing the gaps of
# two rows turns them into areas of placed logic.
closing = round(2 * ROW_HEIGHT_UM / dbu)
cells = cells.sized(closing).sized(-closing)

# Gaps in the macro row: the widest is the island, and those wider than a
# back-to-back joint are channels
macros.sort(key=lambda macro: macro[0].left)
gaps = []
for west, east in zip(macros, macros[1:]):
    gaps.append(pya.Box(west[0].right, west[0].bottom, east[0].left, west[0].top))
island = max(gaps, key=lambda gap: gap.width())
joint = min(gap.width() for gap in gaps)
channels = [gap for gap in gaps if gap is not island and gap.width() > 4 * joint]
print(f"floorplan image: {len(macros)} macros, {len(channels)} channels, "
      f"island {island.width() * dbu:.1f} um")

# Picture, one layer a style, drawn in order
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("floorplan")
styles = []


def layer(fill, frame, pattern):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern))
    return canvas.shapes(index)


layer(0xffffff, 0x000000, 0).insert(die)
layer(CELL_COLOR, CELL_COLOR, 0).insert(cells)

# Gaps get a dotted tint, which leaves the cells under it visible
tint = layer(GAP_COLOR, GAP_COLOR, 2)
for gap in channels + [island]:
    tint.insert(gap)

for bank, color in BANK_COLORS.items():
    shapes = layer(color, 0x000000, 0)
    for box, macro_bank, index in macros:
        if macro_bank == bank:
            shapes.insert(box)

# Labels, as polygons so that they scale with the picture
font = pya.TextGenerator.default_generator()
white = layer(0xffffff, 0xffffff, 0)
black = layer(0x000000, 0x000000, 0)


def label(shapes, text, center, height_um, rotation=pya.Trans.R0):
    glyphs = font.text(text, dbu, height_um).transformed(rotation)
    box = glyphs.bbox()
    glyphs.move(center.x - box.center().x, center.y - box.center().y)
    shapes.insert(glyphs)
    return glyphs.bbox()


offset = round(4.5 / dbu)
for box, bank, index in macros:
    center = box.center()
    label(white, bank.upper(), pya.Point(center.x, center.y + offset), 6.0)
    label(white, index, pya.Point(center.x, center.y - offset), 6.0)

margin = round(1.0 / dbu)
patch = label(black, "ISLAND", island.center(), 9.0)
white.insert(patch.enlarged(margin, margin))
for number, channel in enumerate(channels, 1):
    patch = label(black, f"CHANNEL {number}", channel.center(), 6.0, pya.Trans.R90)
    white.insert(patch.enlarged(margin, margin))

# Image
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for index, fill, frame, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
area = die.to_dtype(dbu)
height = round(IMAGE_WIDTH * area.height() / area.width())
view.save_image_with_options(out_file, IMAGE_WIDTH, height, 1, 4, 0, area, False)
print(f"floorplan image: wrote {out_file}")
