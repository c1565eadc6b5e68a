# GDS merge

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Take the reader options and layer map from the platform's technology
# LEF paths are given in full, since the technology's own count from the DEF's folder and lose the vias silently.
technology = db.Technology()
technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7_tech_1x_*.lef")))
lef_files += sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
lef_files += sorted(glob.glob(os.path.join(args.lef_dir, "fakeregfile_*.lef")))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
print(f"gds: {len(lef_files)} LEF files")

# Load the cells' own layout
# Cells found there replace their abstracts; the macros have none and keep their pins from the LEF.
cell_layouts = []
for vt in ("R", "L", "SL"):
    gds = glob.glob(os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{vt}_*.gds"))[0]
    layout = db.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
    print(f"gds: {os.path.basename(gds)} with {layout.cells()} cells")
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

# Stream the DEF
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# Refuse cells left as abstracts
# Only the macros may stay so; the VIA cells are the DEF's own vias.
from_gds = {cell.name for source in cell_layouts for cell in source.each_cell()}
abstracts = sorted({layout.cell(index).name for index in top.called_cells()} - from_gds)
print(f"gds: top {top.name}, {len(list(top.each_inst()))} instances, abstracts kept for {abstracts}")
unexpected = [name for name in abstracts if not name.startswith("fakeregfile_") and not name.startswith("VIA")]
if unexpected:
    sys.exit(f"gds: cells without layout {unexpected[:10]}")

# Write without time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds: wrote {args.out}")
