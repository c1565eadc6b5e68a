# Top GDS merge

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--partition", action="append", default=[], metavar="NAME=LEF,GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

partitions = {}
for item in args.partition:
    name, files = item.split("=", 1)
    lef, gds = files.split(",", 1)
    partitions[name] = (os.path.abspath(lef), os.path.abspath(gds))

# Read the technology, cells and partition abstracts
# LEF paths are given in full, since the technology's own count from the DEF's folder and lose the vias silently.
technology = db.Technology()
technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(args.platform, "lef")
lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7_tech_1x_*.lef")))
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
lef_files += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))
lef_files += [lef for lef, _ in partitions.values()]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
print(f"top_gds: {len(lef_files)} LEF files")

# Load the cells' own layout
cell_layouts = []
for vt in ("R", "L", "SL"):
    gds = glob.glob(os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{vt}_*.gds"))[0]
    layout = db.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
library_cells = {cell.name for source in cell_layouts for cell in source.each_cell()}
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

# Stream the top's DEF
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"top_gds: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
print(f"top_gds: top {top.name}, {len(list(top.each_inst()))} instances")


# Find or copy a partition's cell in the top
# Cells of the kit that the top holds already are the same layout and are shared. A cell that the top lacks keeps
# its name, so that the macros stay known as black boxes. A cell of the same name but another origin, such as a
# generated via, takes the partition's name in front.
def target_cell(source, source_index, prefix, copied):
    name = source.cell(source_index).name
    if name in copied:
        return copied[name]
    if layout.has_cell(name) and name in library_cells:
        copied[name] = layout.cell(name).cell_index()
        return copied[name]
    new_name = f"{prefix}_{name}" if layout.has_cell(name) else name
    index = layout.add_cell(new_name)
    layout.cell(index).copy_tree(source.cell(source_index))
    copied[name] = index
    return index


# Replace each abstract by the partition's routed layout
for name, (_, gds) in partitions.items():
    if not layout.has_cell(name):
        sys.exit(f"top_gds: the top has no cell {name}")
    source = db.Layout()
    source.read(gds)
    if abs(source.dbu - layout.dbu) > 1e-9:
        sys.exit(f"top_gds: {gds} has a database unit of {source.dbu}, the top {layout.dbu}")
    source_top = source.cell(name)
    if source_top is None:
        sys.exit(f"top_gds: {gds} has no cell {name}")
    abstract = layout.cell(name)
    abstract.clear()
    abstract.ghost_cell = False
    for layer_index in source.layer_indexes():
        abstract.shapes(layout.layer(source.get_info(layer_index))).insert(source_top.shapes(layer_index))
    copied = {}
    count = 0
    for instance in source_top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_cell(source, instance.cell_index, name, copied)
        abstract.insert(array)
        count += 1
    print(f"top_gds: {name} from {gds}, {count} instances of {len(copied)} cells")

# Report cells left as abstracts
abstracts = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
print(f"top_gds: cells without layout {abstracts[:10]}")

# Write without time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"top_gds: wrote {args.out}")
