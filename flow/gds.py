import re
import sys

import pya

# DEF WITH THE PLATFORM'S LAYER MAP
# Inputs arrive as KLayout's -rd variables. The technology file names its LEF
# relative to the DEF's folder, so every LEF is given here by full path instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The cells of the DEF hold their LEF abstracts. They are emptied and filled
# from the libraries' GDS, and via cells keep their geometry. A cell that two
# files hold (a partition's cells and the library's) is taken once.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for library in gds.split():
    layout.read(library, library_options)

# BLOCK PLACEMENT
# The DEF reader leaves a mirrored partition one height below its place (a
# lane in FS reached under the die), so every instance of a block with a
# layout is set again from its DEF location, orientation and LEF size.
sizes = {}
for lef in lefs.split():
    for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if "CLASS BLOCK" in body and size:
            sizes[master] = (float(size.group(1)), float(size.group(2)))

def_text = open(def_file).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
orientations = {"N": (pya.Trans.R0, 0, 0), "S": (pya.Trans.R180, 1, 1),
                "FN": (pya.Trans.M90, 1, 0), "FS": (pya.Trans.M0, 0, 1)}
places = {}
for name, master, x, y, orientation in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes:
        continue
    if orientation not in orientations:
        sys.exit(f"gds: {name} has orientation {orientation}, which the merge does not place")
    width, height = sizes[master]
    rotation, shift_x, shift_y = orientations[orientation]
    corner = (round(int(x) / def_units / layout.dbu), round(int(y) / def_units / layout.dbu))
    origin = pya.Trans(rotation, corner[0] + round(shift_x * width / layout.dbu),
                       corner[1] + round(shift_y * height / layout.dbu))
    places[(master, corner)] = origin

for instance in top_cell.each_inst():
    master = instance.cell.name
    if master not in sizes or instance.cell.is_empty():
        continue
    displacement = (instance.trans.disp.x, instance.trans.disp.y)
    if instance.trans in places.values():
        continue
    if (master, displacement) not in places:
        sys.exit(f"gds: a {master} at {displacement} has no place in the DEF")
    instance.trans = places[(master, displacement)]

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# CHECKS
# The memories come without a layout and stay empty cells, which the sign-off
# treats as black boxes. Any other empty cell is a missing library.
allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"gds: {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# The stream carries no time stamps, so that the same inputs give the same
# file and the levels above can follow it by its content.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"gds: wrote {out} with {merged.cells()} cells")
