import pya

# Run by klayout -zz -r with -rd design_def=, lefs=, cells=, tech= and out=.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Cells that the DEF names take their layouts from the kit's GDS. The kit has no layout
# of the register-file macros, so they stay empty cells of their outline's name.
for path in cells.split(","):
    layout.read(path)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(out)
print("wrote " + out)
