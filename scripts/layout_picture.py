import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: layout_picture.py DEF PNG [MARKED_CELLS]")
def_file, png_file = sys.argv[1:3]
marked_file = sys.argv[3] if len(sys.argv) == 4 else None
if not os.path.isfile(def_file):
    sys.exit("layout_picture: no DEF at " + def_file)

# LEF set
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += ["fakeram7_256x256.lef", "fakeram7_2048x39.lef", "fakeregfile_64x64.lef"]

# The LEF macros carry FOREIGN references, which would otherwise load as empty ghost cells.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView(True)
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Fill, decap and tap cells of a routed layout would hide the placement.
physical = re.compile(r"(FILLER|DECAP|TAPCELL)")
for instance in list(top.each_inst()):
    if physical.match(instance.cell.name):
        instance.delete()

# Core area from the rows
row_height = 270
core = db.Box()
for line in open(def_file):
    row = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", line)
    if row:
        x, y, count, step = (int(value) for value in row.groups())
        core += db.Box(x, y, x + count * step, y + row_height)
core_layer = layout.layer(db.LayerInfo(1000, 0, "CORE"))
top.shapes(core_layer).insert(core)

# Outlines hold the die at the top level and one box per placed cell below it.
outline = layout.find_layer(db.LayerInfo(31, 0))
macro = layout.find_layer(db.LayerInfo(18, 3))  # M4 obstruction, only the macros have it
if outline is None or macro is None or core.empty():
    sys.exit("layout_picture: no outline, macro or row found in " + def_file)
macros = db.Region(top.begin_shapes_rec(macro)).count()
cells = db.Region(top.begin_shapes_rec(outline)).count() - 1 - macros
print("layout_picture: %d macros, %d cells" % (macros, cells))
if macros == 0 or cells <= 0:
    sys.exit("layout_picture: no placed macros or cells in " + def_file)

# Cells to mark, such as those an ECO added: a box of at least 1.5 um around
# each, from a table of name, master and bounding box in DEF units
marked = None
if marked_file:
    marked = layout.layer(db.LayerInfo(1001, 0, "MARKED"))
    count = 0
    for line in open(marked_file):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit("layout_picture: cannot read the line %r of %s" % (line, marked_file))
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[2:])
        box = db.DBox(x0, y0, x1, y1)
        grow_x, grow_y = max(0.0, (1.5 - box.width()) / 2), max(0.0, (1.5 - box.height()) / 2)
        top.shapes(marked).insert(box.enlarged(grow_x, grow_y))
        count += 1
    if count == 0:
        sys.exit("layout_picture: no cell to mark in " + marked_file)
    print("layout_picture: %d cells marked" % count)

# Spare clusters and the revision code's tie cells under u_apb_registers, each
# cell in a box of at least 1.5 um. The revision ties are only looked for where
# the layout has spares, and SPARE_CELLS requires both.
component = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
spare_cells, revision_ties = [], []
in_components = False
for line in open(def_file):
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        placed = component.match(line)
        if placed:
            name, master = placed.group(1).replace("\\", ""), placed.group(2)
            if name.startswith("spare_"):
                spare_cells.append(placed.groups()[1:])
            elif name.startswith("u_apb_registers.") and master.startswith(("TIEHI", "TIELO")):
                revision_ties.append(placed.groups()[1:])
if not spare_cells:
    revision_ties = []
if os.environ.get("SPARE_CELLS") and not (spare_cells and revision_ties):
    sys.exit("layout_picture: SPARE_CELLS is set, but %s has %d spare cells and %d revision ties"
             % (def_file, len(spare_cells), len(revision_ties)))

def mark_cells(placements, layer_number, name):
    layer = layout.layer(db.LayerInfo(layer_number, 0, name))
    for master, x, y in placements:
        size = layout.cell(master).dbbox()
        box = db.DBox(int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + size.width(), int(y) / 1000.0 + size.height())
        grow_x, grow_y = max(0.0, (1.5 - box.width()) / 2), max(0.0, (1.5 - box.height()) / 2)
        top.shapes(layer).insert(box.enlarged(grow_x, grow_y))
    return layer

spare_layer = revision_layer = None
if spare_cells:
    spare_layer = mark_cells(spare_cells, 1002, "SPARE")
    revision_layer = mark_cells(revision_ties, 1003, "REVISION")
    print("layout_picture: %d spare cells and %d revision ties marked" % (len(spare_cells), len(revision_ties)))

# Layer styles, bottom to top
def show(layer, fill, frame, pattern, width=1, low=None, high=None):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color, node.frame_color = fill, frame
    node.dither_pattern, node.width = pattern, width
    if low is not None:
        node.set_lower_hier_level(low, False)
    if high is not None:
        node.set_upper_hier_level(high, False)
    view.insert_layer(view.end_layers(), node)

view.clear_layers()
for name in ("M8", "M9"):
    mesh = layout.find_layer(db.LayerInfo(name))
    if mesh is not None:
        show(mesh, 0xe6e6e6, 0xe6e6e6, 1)
show(outline, 0x7fa7d4, 0x7fa7d4, 0, low=1)
show(macro, 0xe07b39, 0x8c3d10, 0)
show(core_layer, 0x606060, 0x606060, 1)
show(outline, 0x202020, 0x202020, 1, width=2, high=1)
if marked is not None:
    show(marked, 0xd01010, 0xd01010, 0, width=1)
if spare_layer is not None:
    show(spare_layer, 0x14a83c, 0x0b5e21, 0, width=1)
    show(revision_layer, 0x8a2be2, 0x4b0082, 0, width=1)

# Render
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(4, 4))

# Three-fold oversampling averages the sub-pixel cells into a density shade.
width, height = 900, 600
image = view.get_pixels_with_options(width, height, 0, 3, 0, db.DBox())
blank = lay.PixelBuffer(width, height)
blank.fill(image.pixel(0, 0))
if image == blank:
    sys.exit("layout_picture: nothing drawn for " + def_file)
image.write_png(png_file)
print("layout_picture: wrote " + png_file)
