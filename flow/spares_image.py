# Picture of the spare-cell pools on the 1.3 layout, without wiring: the
# block's logic in grey, the macros, and each spare and tie cell as a mark
# coloured by its pool's class. Run by KLayout:
#   klayout -zz -rd def_file=FINAL_DEF -rd base_def=BASE_DEF -rd lef_files="..." \
#       -rd out_file=PNG -r flow/spares_image.py
# A cell counts as a spare when its name starts with spare_ and is not among
# the base DEF's components. Fill, decap and tap cells are left out.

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
CLASS_COLORS = {"g": 0xcc0000, "f": 0x2e7d32, "r": 0x7b1fa2}
CLASS_NAMES = {"g": "gate pools", "f": "flop pools", "r": "reset pools"}


def fail(message):
    print(f"spares image: {message}")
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
added = {key: [] for key in CLASS_COLORS}
pools = {key: set() for key in CLASS_COLORS}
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
    if name in base_names:
        cells.insert(box)
        continue
    match = re.match(r"spare_(([a-z])[a-z0-9]*)_", name)
    if not match or match.group(2) not in added:
        fail(f"{name} is new against the base DEF but is no spare")
    added[match.group(2)].append(box)
    pools[match.group(2)].add(match.group(1))
if len(macros) != 20:
    fail(f"{len(macros)} macros, expected 20")
if not any(added.values()):
    fail("no spare cell in the layout")
print("spares image: " + ", ".join(f"{len(pools[key])} {CLASS_NAMES[key]} ({len(added[key])} cells)" for key in added))

closing = round(2 * ROW_HEIGHT_UM / dbu)
cells = cells.sized(closing).sized(-closing)
mark = round(MARK_UM / dbu / 2)

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("spares")
styles = []


def layer(fill, frame, pattern):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern))
    return canvas.shapes(index)


outline = layer(0xffffff, 0x000000, 0)
grey = layer(CELL_COLOR, CELL_COLOR, 0)
blue = layer(MACRO_COLOR, 0x000000, 0)
outline.insert(die)
grey.insert(cells)
for box in macros:
    blue.insert(box)
for key, boxes in added.items():
    marks = layer(CLASS_COLORS[key], CLASS_COLORS[key], 0)
    for box in boxes:
        center = box.center()
        marks.insert(pya.Box(center.x - mark, center.y - mark, center.x + mark, center.y + mark))

# Legend, as polygons, below the die
font = pya.TextGenerator.default_generator()
black = layer(0x000000, 0x000000, 0)
lines = [", ".join(f"{name}: {len(pools[key])} {CLASS_NAMES[key]}" for key, name in
                   (("g", "red"), ("f", "green"), ("r", "purple"))),
         "grey: placed logic of release 1.3, blue: SRAM macros"]
text_height = 5.0
bottom = die.bottom
for number, text in enumerate(lines):
    glyphs = font.text(text, dbu, text_height)
    top_y = die.bottom - round((number + 1) * 2.0 * text_height / dbu)
    glyphs.move(die.left - glyphs.bbox().left, top_y - glyphs.bbox().bottom)
    black.insert(glyphs)
    bottom = min(bottom, top_y)
lower = pya.Box(die.left, bottom - round(2.0 / dbu), die.right, die.bottom)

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
print(f"spares image: wrote {out_file}")
