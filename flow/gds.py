# GDS stream and layout picture

import re
import sys

import pya

build_dir = build  # noqa: F821
platform_dir = platform  # noqa: F821
top_name = design  # noqa: F821
vts = ["L", "R", "SL"]

# Read the DEF through the platform's layer map
# LEF paths are given in full, because the technology file names them relative
# to the folder of the DEF.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform_dir}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform_dir}/lef/{macro}.lef" for macro in ("fakeram7_256x256", "fakeregfile_128x64")]
)
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(f"{build_dir}/6_final.def", options)
print(f"gds: read {build_dir}/6_final.def")

# Replace the cell abstracts with the kit's layouts
# Vias that the DEF reader made are kept.
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Keep only the design's tree
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Check that every cell has a layout
# The SRAM macros ship with no GDS, so they stay empty, as black boxes.
errors = 0
allowed_empty = re.compile(r"fake(ram|regfile).*")
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
stream.write(f"{build_dir}/6_final.gds")
print(f"gds: wrote {build_dir}/6_final.gds, {stream.cells()} cells")

sys.exit(1 if errors else 0)
