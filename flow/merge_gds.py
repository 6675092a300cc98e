# GDS of the block: the routed DEF with the kit's cell layouts and the project's macros
import sys
import klayout.db as db

lefs = lefs.split()
cell_gds = gds.split()

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Top-level pins: the DEF reader puts their names on datatype 2, the kit's cells on 251
# with the shapes, so the names are copied there as well.
for info in list(layout.layer_infos()):
    if info.datatype == 2:
        target = layout.layer(info.layer, 251)
        source = layout.layer(info.layer, 2)
        top.shapes(target).insert(top.shapes(source))

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
if empty:
    print("cells without layout: " + " ".join(empty))
# No dates in the headers, so that the same layout gives the same file
write_options = db.SaveLayoutOptions()
write_options.gds2_write_timestamps = False
layout.write(out, write_options)
print("wrote " + out)
