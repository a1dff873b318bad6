# Top GDS from the final DEF

import os
import re

import pya

# Read the DEF with the kit's layer map, each cell an instance of the layout
# in the kit's GDS files or the tile's GDS
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes LEF paths from the DEF's folder, so give them whole
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
# All cell layouts go into one library. A cell that is already there is
# kept, so that the tile's GDS brings its own cell alone and its copies of
# the kit's cells give way to the kit's.
library = pya.Layout()
keep_first = pya.LoadLayoutOptions()
keep_first.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds.split():
    before = library.cells()
    library.read(path, keep_first)
    print(f"gds: {path} adds {library.cells() - before} cells")
config.macro_resolution_mode = 2
config.macro_layouts = [library]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name} with {top.child_instances()} instances from {def_file}")

# Stop on a cell without layout, other than the SRAMs, which have none in the
# kit and stay black boxes
allowed = re.compile(allow_empty)
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout, the first {missing[:5]}")
print(f"gds: {len(empty)} cells without layout, all matching {allow_empty}: {sorted(empty)}")

# Copy the top's pin shapes onto the drawn metal, which is the metal that
# the rule deck reads
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype):
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"gds: copied {copied} pin shapes of the top to drawn metal")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(out_file, save)
print(f"gds: wrote {out_file}")
