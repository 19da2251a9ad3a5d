# Top GDS: the DEF's wiring with the kit's cell layouts and the slice's own GDS
# klayout -zz -r flow/top/gds.py -rd in_def=DEF -rd slice_lef=LEF -rd slice_gds=GDS -rd out_gds=GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
kit_lefs = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")),
    os.path.join(platform, "lef", "fakeram7_256x256.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
]
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]
slice_name = "lrm_slice"

# The SRAMs ship no layout and stay empty cells, which sign-off takes as
# black boxes
no_layout = re.compile(r"fake(ram|regfile).*")

# Layer map and reader settings are the platform's. Every LEF is given by
# absolute path, because the technology's own paths count from the DEF's
# folder and the vias are lost without a word when they miss.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = kit_lefs + [os.path.abspath(slice_lef)]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Kit cells
# Each cell of the LEF files is emptied, so that only the kit's layout, read
# next, fills it.
kit_cells = set()
for path in kit_lefs:
    with open(path) as lef:
        kit_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
for path in kit_gds:
    layout.read(path)

missing = sorted(name for name in placed if name in kit_cells and layout.cell(name).is_empty()
                 and not no_layout.fullmatch(name))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} placed cells, such as {', '.join(missing[:5])}")

# Slice
# The slice's own cells other than the kit's are renamed, so that its vias
# can never take the place of the top's. It is then read beside the top, and
# each kit cell that it uses is the one already read. The abstract from the
# LEF gives way to it.
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
if not slice_layout.has_cell(slice_name):
    sys.exit(f"gds: {slice_gds} holds no cell {slice_name}")
for cell in slice_layout.each_cell():
    if cell.name != slice_name and cell.name not in kit_cells:
        cell.name = f"{slice_name}_{cell.name}"
renamed_gds = out_gds + ".slice.gds"
slice_layout.write(renamed_gds)

abstract = layout.cell(slice_name)
abstract.name = f"{slice_name}_abstract"
slice_options = pya.LoadLayoutOptions()
slice_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(renamed_gds, slice_options)
os.remove(renamed_gds)
hardened = layout.cell(slice_name)
copies = 0
for instance in top.each_inst():
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = hardened.cell_index()
        copies += 1
if copies != 4:
    sys.exit(f"gds: {copies} copies of {slice_name} found, 4 expected")

# Cells of the kit's files that nothing places go, and so does the abstract
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out_gds)
print(f"gds: {top.name} with {len(placed)} cell kinds and {copies} slices written to {out_gds}")
