"""GDS of a routed DEF with the cells' own layouts, in KLayout (klayout -zz -rd def=... -r)."""

import pya

# Inputs, each given with -rd
lef_files = lefs.split()
gds_files = gds.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Metal fill comes in as a cell of its own, which goes into the top cell.
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name.endswith("_DEF_FILL"):
        fill = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill)

# Cell layouts
# Each cell of the DEF holds only its LEF abstract, which gives way to the
# cell's layout from the kit's GDS. Vias that the DEF defines stay as read.
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in placed or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)
missing = sorted(name for name in placed - replaced if not name.startswith("VIA_"))
if missing:
    raise RuntimeError("no layout for " + " ".join(missing))

# Pins
# The DEF's pins come in on the pin datatype alone; a copy on the drawing
# datatype makes them metal for the decks and the wires that meet them.
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(pya.Region(top.shapes(pin)))

layout.write(gds_out)
