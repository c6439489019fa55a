# ============================================================================
# stream.py  GDS of a level from its DEF and the kit's layouts
# ============================================================================
#
# Run by klayout -zz -r with -rd level, output and setup.

import re
import sys

import pya


def setup_value(text, key):
    match = re.search(r"set setup\(%s\)\s+(\{[^}]*\}|\S+)" % re.escape(key), text)
    if not match:
        sys.exit("stream: the set-up has no %s" % key)
    return match.group(1).strip("{}").split()


setup_text = open(setup).read()
platform = setup_value(setup_text, "platform")[0]
lefs = setup_value(setup_text, "tech_lef") + setup_value(setup_text, "cell_lefs")
cell_gds = setup_value(setup_text, "gds")
macros = setup_value(setup_text, "macros")
for macro in macros:
    lefs += setup_value(setup_text, "lef," + macro)

# A hardened block, as the level's settings list it, brings its own LEF and
# GDS.
block_text = open("flow/%s/setup.tcl" % level).read()
match = re.search(r"set block\(hard_blocks\)\s+(\{[^}]*\}|\S+)", block_text)
if not match:
    sys.exit("stream: flow/%s/setup.tcl has no hard_blocks" % level)
blocks = match.group(1).strip("{}").split()
for block in blocks:
    lefs.append("build/%s/views/%s.lef" % (block, block))
    cell_gds.append("build/%s/final.gds" % block)

# ============================================================================
# DEF with the platform's layer map
# ============================================================================

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read("%s/final.def" % output, options)
top = layout.cell(level)

# The DEF reader makes each cell from its LEF; those are emptied and filled
# again from the layouts, vias left as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# ============================================================================
# Checks and output
# ============================================================================

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
# The kit's SRAM macros come as LEF only and stay empty.
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name not in macros]
if empty:
    sys.exit("stream: no layout for %s" % ", ".join(sorted(empty)))
for cell in result.each_cell():
    if cell.name != level and cell.parent_cells() == 0:
        sys.exit("stream: orphan cell %s" % cell.name)

result.write("%s/final.gds" % output)
print("stream: wrote %s/final.gds" % output)
