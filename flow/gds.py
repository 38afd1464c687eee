import re
import sys

import pya

# INPUTS
# Given with -rd: design, def_file, tech_file, lef_files, gds_files,
# allow_empty and out_file, and block_gds_files where the design places
# hardened blocks. The lists are separated by spaces.
lef_list = lef_files.split()
gds_list = gds_files.split()

# The technology file names its LEF relative to the DEF's folder. The reader
# takes absolute paths here, or the DEF would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# CELL LAYOUTS
# Cells that the DEF placed are emptied and filled again from the kit's and
# the memories' GDS. Via cells of the DEF stay.
macro_names = set()
for lef in lef_list:
    with open(lef) as stream:
        for line in stream:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro_names.add(found.group(1))

placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
for name in placed & macro_names:
    layout.cell(name).clear()

for gds in gds_list:
    layout.read(gds)

# HARDENED BLOCKS
# A block's GDS also holds the kit cells that it uses. Read last with
# overwrite, these replace the copies already read rather than doubling their
# shapes, and the block's empty abstract cell takes its layout.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in globals().get("block_gds_files", "").split():
    layout.read(gds, block_options)

# EMPTY CELLS
# The fake memories ship no layout, so they stay empty boxes by name. Any
# other placed cell without layout stops the merge.
empty_allowed = re.compile(allow_empty)
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() and not empty_allowed.fullmatch(name):
        missing.append(name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, first {missing[0]}")

# TOP CELL ONLY
# Cells from the GDS files that the design does not use are left out.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# The library and structure headers get zero times in place of the time of
# writing, so that one DEF always streams to the same bytes and a released
# GDS can be checked against its manifest's checksum.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"wrote {out_file}: {len(placed)} cell masters, {top.child_instances()} instances")
