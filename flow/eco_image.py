# Picture of the ECO on the 1.1 layout, without wiring: the block's logic in
# grey, the macros, and each cell that the ECO added as a red mark, with the
# window that holds most of them drawn again below at up to twice the
# die's height. Run by KLayout:
#   klayout -zz -rd def_file=ECO_DEF -rd base_def=BASE_DEF -rd lef_files="..." \
#       -rd out_file=PNG -r flow/eco_image.py
# A cell counts as added when its name is not among the base DEF's
# components. Fill, decap and tap cells are left out of both.

import re
import sys

import pya

IMAGE_WIDTH = 1600
ROW_HEIGHT_UM = 0.27
MARK_UM = 1.2
CLUSTER_UM = 60.0
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CELL_COLOR = 0xb4b4b4
MACRO_COLOR = 0x3465a4
ADDED_COLOR = 0xcc0000


def fail(message):
    print(f"eco image: {message}")
    sys.exit(1)


def component_names(path):
    """Instance names of a DEF's COMPONENTS section, physical cells left out."""
    names = set()
    declared = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                fields = line.split()
                if len(fields) < 2 or not fields[1].isdigit():
                    fail(f"{path}: unparsed line: {line.strip()}")
                declared = int(fields[1])
                inside = True
                count = 0
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line)
            if found:
                count += 1
                if not PHYSICAL_CELLS.match(found.group(2)):
                    names.add(found.group(1).replace("\\", ""))
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if count != declared:
        fail(f"{path}: {count} components read, {declared} declared")
    return names


base_names = component_names(base_def)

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

cells = pya.Region()
macros = []
added = []
kept = 0
for instance in top.each_inst():
    master = instance.cell
    if master.name.startswith("VIA") or PHYSICAL_CELLS.match(master.name):
        continue
    if master.bbox().empty():
        fail(f"no LEF outline for {master.name}")
    box = instance.bbox()
    if master.bbox().height() * dbu >= 20 * ROW_HEIGHT_UM:
        macros.append(box)
        continue
    name = (instance.property(1) or "").replace("\\", "")
    if not name:
        fail(f"an instance of {master.name} has no name")
    cells.insert(box)
    if name in base_names:
        kept += 1
    else:
        added.append(box)
if len(macros) != 20:
    fail(f"{len(macros)} macros, expected 20")
if not added:
    fail("no cell is new against the base DEF")
# The window: the added cells within CLUSTER_UM of their median point,
# where the patch netlist lies; hold and scan buffers lie elsewhere too
xs = sorted(box.center().x for box in added)
ys = sorted(box.center().y for box in added)
median = pya.Point(xs[len(xs) // 2], ys[len(ys) // 2])
reach = round(CLUSTER_UM / dbu)
window = pya.Box()
inside = 0
for box in added:
    center = box.center()
    if abs(center.x - median.x) <= reach and abs(center.y - median.y) <= reach:
        window += box
        inside += 1
margin = round(5.0 / dbu)
window = window.enlarged(margin, margin) & die
removed = len(base_names) - kept - len(macros)
print(f"eco image: {len(added)} cells added, {removed} removed, {kept} kept; "
      f"{inside} added cells within {window.width() * dbu:.1f} x {window.height() * dbu:.1f} um "
      f"at ({window.left * dbu:.1f}, {window.bottom * dbu:.1f}), {len(added) - inside} elsewhere")

closing = round(2 * ROW_HEIGHT_UM / dbu)
cells = cells.sized(closing).sized(-closing)
mark = round(MARK_UM / dbu / 2)

# The picture: the whole die on top, the window below it at a larger scale
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("eco")
styles = []


def layer(fill, frame, pattern):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern))
    return canvas.shapes(index)


outline = layer(0xffffff, 0x000000, 0)
grey = layer(CELL_COLOR, CELL_COLOR, 0)
blue = layer(MACRO_COLOR, 0x000000, 0)
red = layer(ADDED_COLOR, ADDED_COLOR, 0)
frame = layer(0xffffff, ADDED_COLOR, 1)

scale = min(die.width() / window.width(), 2 * die.height() / window.height())
gap = round(4.0 / dbu)
below = pya.ICplxTrans(scale, 0, False,
                       round(die.left - window.left * scale),
                       round(die.bottom - gap - window.top * scale))


def draw(transform, clip):
    outline.insert(clip.transformed(transform))
    grey.insert((cells & pya.Region(clip)).transformed(transform))
    for box in macros:
        if box.overlaps(clip):
            blue.insert((box & clip).transformed(transform))
    for box in added:
        center = box.center()
        if not clip.contains(center):
            continue
        marker = pya.Box(center.x - mark, center.y - mark, center.x + mark, center.y + mark)
        red.insert(marker.transformed(transform))


draw(pya.ICplxTrans(), die)
draw(below, window)
frame.insert(window)
lower = window.transformed(below)

# Legend, as polygons, beside the window
font = pya.TextGenerator.default_generator()
black = layer(0x000000, 0x000000, 0)
lines = [
    f"red: the {len(added)} cells that the ECO added",
    f"left: {inside} of them, in {window.width() * dbu:.0f} x {window.height() * dbu:.0f} um,"
    f" drawn {scale:.1f} times larger",
    "grey: placed logic of release 1.1, blue: SRAM macros",
]
text_height = 5.0
left = lower.right + round(12.0 / dbu)
for number, text in enumerate(lines):
    glyphs = font.text(text, dbu, text_height)
    top_y = lower.top - round((number + 1) * 2.0 * text_height / dbu)
    glyphs.move(left - glyphs.bbox().left, top_y - glyphs.bbox().bottom)
    black.insert(glyphs)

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
area = (die + lower).to_dtype(dbu)
height = round(IMAGE_WIDTH * area.height() / area.width())
view.save_image_with_options(out_file, IMAGE_WIDTH, height, 1, 4, 0, area, False)
print(f"eco image: wrote {out_file}")
