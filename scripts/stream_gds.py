# Stream a placed and routed DEF to GDS
#
# Run as: klayout -zz -r scripts/stream_gds.py -rd def=FILE -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"
#   -rd lyt=TECH.lyt -rd out=FILE.gds [-rd empty="REGEX"]
# Every cell of the DEF but the top and the vias must get its layout from one of the GDS files; a cell
# that none holds stops the run, unless its name matches the empty pattern.

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


# Read the arguments
def_file = globals().get("def")
lyt_file = globals().get("lyt")
out_file = globals().get("out")
lef_files = globals().get("lefs", "").split()
gds_files = globals().get("gds", "").split()
empty = re.compile(globals().get("empty", "^$"))
for name, value in (("def", def_file), ("lyt", lyt_file), ("out", out_file)):
    if not value:
        fail(f"no {name} given")
for path in [def_file, lyt_file, *lef_files, *gds_files]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# Read the DEF with the kit's layer map
# The LEF files are named here with absolute paths, because the technology file's own list counts from the
# DEF's folder and streams without vias when that is elsewhere.
tech = pya.Technology()
tech.load(lyt_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt_file)), map_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Empty the cells that the GDS files fill
# The DEF reader draws each macro from its LEF abstract. Those shapes are removed, and the GDS files add the
# real layout under the same names.
wanted = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    cell.clear()
    wanted.add(cell.name)

# Merge the cell layouts
# A cell that an earlier file has filled is kept, so the kit's cells inside a hardened block's GDS are not
# drawn twice.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
found = set()
for path in gds_files:
    source = pya.Layout()
    source.read(path)
    names = {cell.name for cell in source.each_cell()}
    found |= names & wanted
    layout.read(path, merge_options)
    print(f"gds: merged {path}")

# Check that every cell has a layout
missing = sorted(name for name in wanted - found if not empty.search(name))
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")

# Keep the top and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
if len(result.top_cells()) != 1:
    fail(f"{len(result.top_cells())} top cells")
result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells")
