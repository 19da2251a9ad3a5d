# Slice GDS: the DEF's wiring with the kit's cell layouts
# klayout -zz -r flow/slice/gds.py -rd in_def=DEF -rd out_gds=GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]

# The fakeram macros ship no layout and stay empty cells (black boxes)
no_layout = re.compile(r"fakeram_.*")

# Layer map and reader settings are the platform's. The LEF files are given by
# absolute path, because the technology's own paths count from the DEF's
# folder and the vias are lost without a word when they miss.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Cells
# Each macro of the LEF files is emptied, so that only the kit's own layout,
# read next, fills it. Via cells of the DEF keep their shapes.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = set()
for index in top.each_child_cell():
    placed.add(layout.cell(index).name)
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in gds_files:
    layout.read(path)

missing = sorted(name for name in placed if name in macros and layout.cell(name).is_empty()
                 and not no_layout.fullmatch(name))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} placed cells, such as {', '.join(missing[:5])}")

# Cells of the kit's files that the slice does not place go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# No time stamps, so that the same DEF always streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_gds, save)
print(f"gds: {top.name} with {len(placed)} cell kinds written to {out_gds}")
