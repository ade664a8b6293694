# Picture of a metal-only change over the layout it started from: the part
# of the die around the change, the placed cells in grey, the macros in
# blue, the used spares as red marks, and the wires of every net that the
# change record touched. Run by KLayout:
#   klayout -zz -rd def_file=FINAL_DEF -rd changes=RECORD -rd lef_files="..." \
#       -rd out_file=PNG [-rd base=RELEASE] -r flow/metal_image.py

import re
import sys

import pya

IMAGE_WIDTH = 1400
MARGIN_UM = 12.0
MARK_UM = 0.3
WIRE_UM = 0.08
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
CELL_COLOR = 0xc8c8c8
MACRO_COLOR = 0x3465a4
SPARE_COLOR = 0xcc0000
WIRE_COLORS = {"M1": 0x555555, "M2": 0xe69500, "M3": 0x2e7d32, "M4": 0x7b1fa2,
               "M5": 0x00838f, "M6": 0xad1457, "M7": 0x000000}


# The release that the change starts from, for the legend (-rd base=1.5)
base_release = globals().get("base", "1.4")


def fail(message):
    print(f"metal image: {message}")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


# Nets and cells of the change record
nets = set()
used = set()
moved = set()
with open(changes) as record:
    for line in record:
        found = re.match(r"^(\S+)/(\S+) (\S+) -> (\S+)$", line.strip())
        if not found:
            continue
        inst, pin, old, new = (bare(part) for part in found.groups())
        (used if inst.startswith("spare_") else moved).add(inst)
        for net in (old, new):
            if net != "-" and not re.match(r"spare_[a-z0-9]+_(lo|hi)[0-9]+$", net):
                nets.add(net)
if not used:
    fail(f"{changes} names no spare")

config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_inst_names = True
config.produce_net_names = True
config.produce_routing = True
for kind in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
             "labels", "regions"):
    setattr(config, f"produce_{kind}", False)
options = pya.LoadLayoutOptions()
options.lefdef_config = config
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu

# Cells, and the window around the used and moved ones
cells = []
macros = []
marks = []
window = pya.Box()
for instance in top.each_inst():
    master = instance.cell
    if master.name.startswith("VIA") or PHYSICAL_CELLS.match(master.name):
        continue
    box = instance.bbox()
    if master.bbox().height() * dbu >= 5:
        macros.append(box)
        continue
    name = bare(instance.property(config.instance_property_name) or "")
    if name in used:
        marks.append(box)
        window += box
    elif name in moved:
        window += box
    cells.append(box)
if len(marks) != len(used):
    fail(f"{len(marks)} of the record's {len(used)} spares found")
window = window.enlarged(round(MARGIN_UM / dbu), round(MARGIN_UM / dbu)) & top.bbox()

# Wires of the touched nets, by layer
wires = {}
found_nets = set()
for index in design.layer_indexes():
    info = design.get_info(index)
    layer_name = re.sub(r"\..*$", "", info.name or "")
    if layer_name not in WIRE_COLORS:
        continue
    for shape in top.shapes(index).each():
        net = bare(str(shape.property(config.net_property_name) or ""))
        if net in nets:
            wires.setdefault(layer_name, []).append(shape.polygon if shape.is_path() else shape.box)
            found_nets.add(net)
if not wires:
    fail("no wire of the touched nets in the layout")
print(f"metal image: {len(used)} spares, {len(found_nets)} of {len(nets)} touched nets with wires, "
      f"window {window.width() * dbu:.0f} x {window.height() * dbu:.0f} um")

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("change")
styles = []


def layer(fill, frame, pattern):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern))
    return canvas.shapes(index)


background = layer(0xffffff, 0x000000, 1)
background.insert(window)
grey = layer(CELL_COLOR, CELL_COLOR, 0)
for box in cells:
    if box.overlaps(window):
        grey.insert(box & window)
blue = layer(MACRO_COLOR, 0x000000, 0)
for box in macros:
    if box.overlaps(window):
        blue.insert(box & window)
for layer_name in WIRE_COLORS:
    shapes = layer(WIRE_COLORS[layer_name], WIRE_COLORS[layer_name], 0)
    # drawn wider than they are, to show at this scale
    shapes.insert(pya.Region(wires.get(layer_name, [])).sized(round(WIRE_UM / dbu)))
red = layer(SPARE_COLOR, 0x000000, 0)
mark = round(MARK_UM / dbu)
for box in marks:
    red.insert(box.enlarged(mark, mark))

# Legend below the window
font = pya.TextGenerator.default_generator()
black = layer(0x000000, 0x000000, 0)
lines = [f"red: the {len(used)} spares used, grey: cells of release {base_release}, blue: SRAM macros",
         f"wires of the {len(found_nets)} touched nets: M2 orange, M3 green, M4 purple,",
         "M5 teal, M6 pink, M7 black"]
text_height = 1.6
bottom = window.bottom
for number, text in enumerate(lines):
    glyphs = font.text(text, dbu, text_height)
    top_y = window.bottom - round((number + 1) * 2.0 * text_height / dbu)
    glyphs.move(window.left - glyphs.bbox().left, top_y - glyphs.bbox().bottom)
    black.insert(glyphs)
    bottom = min(bottom, top_y)
lower = pya.Box(window.left, bottom - round(1.0 / dbu), window.right, window.bottom)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for index, fill, frame_color, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    node.fill_color = fill
    node.frame_color = frame_color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
area = (window + lower).to_dtype(dbu)
height = round(IMAGE_WIDTH * area.height() / area.width())
view.save_image_with_options(out_file, IMAGE_WIDTH, height, 1, 4, 0, area, False)
print(f"metal image: wrote {out_file}")
