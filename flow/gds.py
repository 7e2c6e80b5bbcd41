import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
top = "uopc"
flavors = ["L", "R", "SL"]
macros = ["fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64"]

# The macros ship only an abstract, so their cells stay empty and are placed by name.
allow_empty = re.compile("fake(ram|regfile).*")

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
    + [f"{platform}/lef/{macro}.lef" for macro in macros]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final/{top}.def", options)
top_index = layout.cell(top).cell_index()

# cell views from the abstracts are cleared and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(f"{build}/final/{top}.gds")
print(f"wrote {build}/final/{top}.gds with {merged.cells()} cells")
