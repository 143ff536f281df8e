# Compare two GDS files cell by cell
#
# Run as: klayout -zz -r scripts/compare_gds.py -rd old=FILE.gds -rd new=FILE.gds -rd changed="CELL ..."
# Every cell of either file must be in both with the same shapes on every layer and the same instances,
# except the cells named in changed, whose own content may differ. The run fails on any other difference.

import sys

import pya


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


# Read the arguments
old_file = globals().get("old")
new_file = globals().get("new")
changed = set(globals().get("changed", "").split())
if not old_file or not new_file:
    fail("give old and new")
layouts = []
for path in (old_file, new_file):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    layouts.append(layout)
old, new = layouts


# Describe one cell's own shapes and instances
def content(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    instances = set()
    for instance in cell.each_inst():
        instances.add((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return shapes, instances


# Compare every cell by name
old_names = {cell.name for cell in old.each_cell()}
new_names = {cell.name for cell in new.each_cell()}
for name in sorted(old_names ^ new_names):
    fail(f"cell {name} is in only one of the files")
differing = []
for name in sorted(old_names):
    if content(old, old.cell(name)) != content(new, new.cell(name)):
        differing.append(name)
print(f"gds: {len(old_names)} cells in both files, {len(differing)} differ: {' '.join(differing) or 'none'}")
unexpected = [name for name in differing if name not in changed]
if unexpected:
    fail(f"{' '.join(unexpected)} changed, only {' '.join(sorted(changed)) or 'nothing'} may")
print(f"gds: every cell but {' '.join(sorted(changed))} is unchanged")
