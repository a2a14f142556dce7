import glob
import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds.py DEF GDS")
def_path, gds_path = sys.argv[1:]
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACRO_MASTERS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# CELL LAYOUTS
# The standard cells' GDS replaces their LEF views. The SRAMs ship no layout,
# so they keep their LEF pins and outline, as black boxes.
cell_layouts = []
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH ITS LEFS
# The LEF paths are given in full, since the technology file's count from the
# DEF's folder.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
    [f"{platform}/lef/{macro}.lef" for macro in macros]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0
lefdef.macro_layouts = cell_layouts

top = db.Layout()
top.read(def_path, options)
top_cell = top.top_cell()

# CHECK
# Every placed LEF macro needs a layout, apart from those allowed empty.
lef_macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
known = set()
for layout in cell_layouts:
    known.update(cell.name for cell in layout.each_cell())
placed = {top.cell(index).name for index in top_cell.each_child_cell()}
missing = sorted((placed & lef_macros) - known)
unexpected = [name for name in missing if not allow_empty.fullmatch(name)]
print(f"gds: {len(missing)} cells without a layout: {' '.join(missing)}")
if unexpected:
    sys.exit(f"gds: no layout for {' '.join(unexpected)}")

top.write(gds_path)
print(f"figures: instances {top_cell.child_instances()} gds_mb {os.path.getsize(gds_path) / 1e6:.1f}")
