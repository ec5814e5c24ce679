# ==============================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# ==============================================================================

import os
import sys

import klayout.db as db

top = "myrtle_vfi"
def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def view(kind, name):
    """The platform's view where it has one, the kit's otherwise, as in the layout flow."""
    path = os.path.join(platform, kind, name)
    if os.path.exists(path):
        return path
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return os.path.join(kit, library, kind, name)


# ---- Routed layout ------------------------------------------------------------
# LEF paths are given whole, so that no via definition is lost to a relative path. Cells come in as empty shells and
# take their drawn layout from the GDS files below.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + \
    [view("lef", name + ".lef") for name in macros]
lefdef.macro_resolution_mode = 2
lefdef.produce_lef_pins = False

layout = db.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
if layout.cell(top) is None:
    sys.exit(f"gds: {def_file} holds no cell {top}")
shells = {layout.cell(index).name for index in layout.each_cell_bottom_up() if layout.cell(index).name != top}

# ---- Cell layouts -------------------------------------------------------------
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in [view("gds", "sg13g2_stdcell.gds")] + [view("gds", name + ".gds") for name in macros]:
    layout.read(path, merge)

empty = sorted(name for name in shells if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no drawn layout for {', '.join(empty)}")

# Cells of the libraries that the design does not use are dropped.
used = {top} | set(shells)
top_cell = layout.cell(top)
for index in list(layout.each_cell_bottom_up()):
    cell = layout.cell(index)
    if cell is not None and cell.name not in used and cell.parent_cells() == 0 and cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(index)

# ---- Metal fill ---------------------------------------------------------------
# The DEF reader puts the database's metal fill into a cell of its own; its shapes go flat into the top cell.
fill_cell = layout.cell(f"{top}_DEF_FILL")
if fill_cell is not None:
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

# ---- Pins ---------------------------------------------------------------------
# Every port of the DEF must come through as a labelled pin shape in the top cell.
ports = set()
with open(def_file) as channel:
    inside = False
    for line in channel:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            ports.add(words[1])

labels = set()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != 25:
        continue
    for shape in top_cell.shapes(layer).each(db.Shapes.STexts):
        labels.add(shape.text.string)
supplies = {"VDD", "VSS"}
missing = sorted(ports - labels - supplies)
if missing:
    sys.exit(f"gds: {len(missing)} ports have no label, first {missing[:5]}")

# ---- Activ and GatPoly fill ---------------------------------------------------
# Front-end fill goes only where no cell stands: each instance's drawn extent, wells included, grown by the largest
# of the fill spacings to Activ, GatPoly, Cont and NWell (1.1 um) and a little more, and the die less a space to the
# outline. The free area is cut into 5 um tiles from the die's corner. Three tiles in four hold a 4.4 um Activ
# square, 0.6 um from the next; the fourth, at odd column and odd row, a 3.4 um GatPoly square, 1.1 um from the
# Activ around it. Activ, short of its global minimum, gets the larger share; GatPoly meets its own without fill.
# The shapes go flat into the top cell on the fill datatype.
FILL_DATATYPE = 22
OUTLINE_SPACE = 5.0
CELL_SPACE = 1.2
TILE = 5.0
ACTIV_BOX = (0.3, 0.3, 4.7, 4.7)
GATPOLY_BOX = (0.8, 0.8, 4.2, 4.2)


def um(value):
    return int(round(value / layout.dbu))


outline = layout.find_layer(db.LayerInfo(189, 4))
die = db.Region(top_cell.shapes(outline)).bbox() if outline is not None else db.Box()
if die.empty():
    sys.exit("gds: no die outline in the top cell")
front_end = [layout.find_layer(db.LayerInfo(number, 0)) for number in (1, 5, 6, 14, 31)]
front_end = [index for index in front_end if index is not None]
device_cells = {index for index in layout.each_cell_bottom_up()
                if any(not layout.cell(index).bbox(layer).empty() for layer in front_end)}
taken = db.Region()
for instance in top_cell.each_inst():
    if instance.cell_index in device_cells:
        taken.insert(instance.bbox())
taken.merge()
free = db.Region(die.enlarged(-um(OUTLINE_SPACE), -um(OUTLINE_SPACE))) - taken.sized(um(CELL_SPACE))

tile = um(TILE)
columns = (die.width() - 2 * um(OUTLINE_SPACE)) // tile
rows = (die.height() - 2 * um(OUTLINE_SPACE)) // tile
x0, y0 = die.left + um(OUTLINE_SPACE), die.bottom + um(OUTLINE_SPACE)
tiles = db.Region()
tiles.merged_semantics = False
for j in range(rows):
    for i in range(columns):
        tiles.insert(db.Box(x0 + i * tile, y0 + j * tile, x0 + (i + 1) * tile, y0 + (j + 1) * tile))
tiles = tiles.inside(free)

pieces = {"Activ": (1, ACTIV_BOX), "GatPoly": (5, GATPOLY_BOX)}
fill_area = {name: 0.0 for name in pieces}
fill_count = {name: 0 for name in pieces}
for polygon in tiles.each():
    corner = polygon.bbox().p1
    odd = ((corner.x - x0) // tile) % 2 == 1 and ((corner.y - y0) // tile) % 2 == 1
    name = "GatPoly" if odd else "Activ"
    number, box = pieces[name]
    piece = db.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])).moved(corner.x, corner.y)
    top_cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(piece)
    fill_area[name] += piece.area() * layout.dbu ** 2
    fill_count[name] += 1
die_area = die.area() * layout.dbu ** 2
print(f"gds: free area {free.area() * layout.dbu ** 2:.0f} um2, {tiles.count()} fill tiles")
for name in pieces:
    print(f"gds: {name} fill {fill_count[name]} shapes, {fill_area[name]:.0f} um2, "
          f"{100 * fill_area[name] / die_area:.2f}% of the die")

# No time stamps, so that the same DEF always gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file}, {len(shells)} cells, {len(ports)} ports labelled")
