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

# No time stamps, so that the same DEF always gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file}, {len(shells)} cells, {len(ports)} ports labelled")
