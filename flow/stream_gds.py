# ============================================================================
# stream_gds.py : GDS of the routed layout with the kit's cells
# ============================================================================

import os
import re

import pya


# KLayout ends with status 0 on sys.exit, so a failure is raised instead.
def fail(message):
    raise RuntimeError(f"FAIL {message}")


# Inputs
# KLayout passes each -rd NAME=VALUE as a global variable.
design_def = def_file
design_gds = gds_file
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/{name}" for name in lef_names.split()
]
cell_gds = [f"{platform}/gds/{name}" for name in gds_names.split()]
black_boxes = black_box_names.split()

# Technology
# The platform's .lyt names its LEFs relative to the DEF's folder, so a DEF
# read from elsewhere would lose its vias with only a warning. A copy beside
# the output names them by absolute path.
with open(platform + "/KLayout/asap7.lyt") as source:
    text = source.read()
lef_list = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_list, text)
if count != 1:
    fail(f"the platform's .lyt names {count} LEF entries, not one")
text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{platform}/KLayout</base-path>", text)
technology_file = os.path.join(os.path.dirname(os.path.abspath(design_gds)), "asap7.lyt")
with open(technology_file, "w") as copy:
    copy.write(text)
technology = pya.Technology()
technology.load(technology_file)

# Routed design
layout = pya.Layout()
layout.read(design_def, technology.load_layout_options)
top = layout.top_cell()

# Kit cells
# The LEF views of the cells are replaced by their layout from the kit's GDS.
library_cells = set()
for path in cell_gds:
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    library = pya.Layout()
    library.read(path)
    library_cells |= {cell.name for cell in library.each_cell()}
    layout.read(path, options)

used = {layout.cell(index).name for index in top.called_cells()}
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Missing layouts
# Only the SRAM has no layout in the kit; it stays as its LEF pins.
standard = re.compile(r"_ASAP7_75t_[A-Z]+$")
missing = sorted(name for name in used if standard.search(name) and name not in library_cells)
boxes = sorted(name for name in used if name in black_boxes)
if missing:
    fail(f"{len(missing)} cells have no layout in the kit's GDS, such as {missing[:5]}")
if boxes != sorted(black_boxes):
    fail(f"black boxes {boxes} are not the expected {black_boxes}")

# Pins
# The top cell's pins come out on the pin datatype alone; a copy on the drawn
# datatype gives each pin the metal that a wire from outside lands on.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)

# The GDS is written without timestamps, so that two builds of one commit
# give the same file.
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
layout.write(design_gds, save_options)
print(f"top {top.name}, {len(used)} cells used, {len(library_cells & used)} from the kit's GDS, "
      f"black boxes {boxes}, {copied} pin shapes copied to the drawn datatype")
print(f"PASS wrote {design_gds}")
