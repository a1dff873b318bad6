# Stream a routed DEF to GDS

import pya

# Take the cell layouts from the kit's GDS files, so that every cell stays an
# instance of the kit's own layout
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_resolution_mode = 2
config.macro_layouts = libraries
print(f"gds: reading {def_file} with {len(config.lef_files)} LEF and {len(libraries)} GDS files")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Stop on a cell that no library holds
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, the first {empty[:5]}")

# Copy the pin shapes onto the drawn metal, which is the only metal that the
# rule deck and a parent's connection read
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype):
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"gds: copied {copied} pin shapes to drawn metal")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(out_file, save)
print(f"gds: wrote {out_file}")
