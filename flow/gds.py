# Streams the final DEF to GDS: klayout -zz -r flow/gds.py -rd def=DEF -rd platform=DIR -rd gds=OUT
#
# The platform's KLayout technology gives the layer map. Every cell keeps its place as an instance of
# the cell's own layout from the kit's GDS. The LEF files are named here with full paths, because the
# technology file finds its own relative to the DEF's folder and the vias would then be lost.
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# SRAM macros have no layout in the kit; they stay empty cells, as black boxes for DRC and LVS.
ALLOWED_EMPTY = re.compile(r"fake.*")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
)]
lefdef.macro_layout_files = [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# Every placed cell needs its layout
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if (cell.is_empty() or cell.is_ghost_cell()) and not ALLOWED_EMPTY.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# A level that hands its block off under a name of its own gets that top cell name
if globals().get("top_cell"):
    top.name = globals()["top_cell"]

# Without the library's dates, a rebuild of the same layout streams the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.abspath(gds), save_options)
print(f"gds: {top.name} with {top.child_cells()} cells written to {gds}")
