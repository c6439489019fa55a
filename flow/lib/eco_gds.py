# ============================================================================
# eco_gds.py  Released GDS with one block cell replaced
# ============================================================================
#
# Run by klayout -zz -r with -rd released, block, cell and output.

import sys

import pya


# KLayout takes sys.exit with a message as a clean exit, so the message is
# written and the code given apart.
def fail(message):
    sys.stderr.write("eco_gds: %s\n" % message)
    sys.exit(1)


top_layout = pya.Layout()
top_layout.read(released)
block_layout = pya.Layout()
block_layout.read(block)

if top_layout.top_cells()[0].name == cell:
    fail("%s is the top cell of %s" % (cell, released))
target = top_layout.cell(cell)
if target is None:
    fail("%s holds no cell %s" % (released, cell))
source = block_layout.cell(cell)
if source is None or len(block_layout.top_cells()) != 1 or block_layout.top_cells()[0].name != cell:
    fail("%s does not have %s as its only top cell" % (block, cell))
if top_layout.dbu != block_layout.dbu:
    fail("the two layouts have different database units")

# ============================================================================
# Old block content
# ============================================================================

# The block's own shapes and instances go, and so do the cells below it
# that nothing else in the top uses.
top_layout.prune_subcells(target.cell_index(), -1)
target.clear()

# ============================================================================
# New block content
# ============================================================================

# A cell of the same name that the top still holds is one of the kit's
# cells or a via, which both layouts take from the same source. It is
# reused after its bounding box and shapes are compared. The released top
# holds each kit cell's shapes twice, read once from the kit and once with
# the block's GDS, so its count may be a multiple of the block's.
layers = {}


def target_layer(index):
    if index not in layers:
        info = block_layout.get_info(index)
        layers[index] = top_layout.layer(info)
    return layers[index]


def shape_count(layout, cell_object):
    return sum(cell_object.shapes(index).size() for index in layout.layer_indexes())


mapping = {}
filled = set()
reused = 0
for index in block_layout.each_cell_bottom_up():
    source_cell = block_layout.cell(index)
    if source_cell.name == cell:
        mapping[index] = target.cell_index()
        filled.add(index)
        continue
    existing = top_layout.cell(source_cell.name)
    if existing is not None:
        counts = (shape_count(top_layout, existing), shape_count(block_layout, source_cell))
        if existing.bbox() != source_cell.bbox() or counts[1] == 0 or counts[0] % counts[1]:
            fail("cell %s differs between the two layouts" % source_cell.name)
        mapping[index] = existing.cell_index()
        reused += 1
        continue
    mapping[index] = top_layout.add_cell(source_cell.name)
    filled.add(index)

for index in filled:
    source_cell = block_layout.cell(index)
    target_cell = top_layout.cell(mapping[index])
    for layer in block_layout.layer_indexes():
        target_cell.shapes(target_layer(layer)).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        target_cell.insert(array)
copied = len(filled) - 1

# ============================================================================
# Checks and output
# ============================================================================

if target.is_empty():
    fail("%s came out empty" % cell)
orphans = [item.name for item in top_layout.each_cell()
           if item.parent_cells() == 0 and item.cell_index() != top_layout.top_cells()[0].cell_index()]
if orphans:
    fail("orphan cells %s" % ", ".join(sorted(orphans)[:10]))
top_layout.write(output)
print("eco_gds: wrote %s, %s replaced, %d cells reused, %d copied" % (output, cell, reused, copied))
