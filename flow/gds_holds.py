import os
import sys

import pya

path = os.environ["GDS_FILE"]
top_name = os.environ["GDS_TOP"]
block_name = os.environ["GDS_BLOCK"]
placements = int(os.environ["GDS_PLACEMENTS"])

layout = pya.Layout()
layout.read(path)
faults = []
if not layout.has_cell(top_name):
    faults.append(f"no cell {top_name}")
elif not layout.has_cell(block_name):
    faults.append(f"no cell {block_name}")
else:
    top = layout.cell(top_name)
    block = layout.cell(block_name)

    # the block's own drawing, without the cells below it
    own_shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    if own_shapes == 0 or block.child_cells() == 0:
        faults.append(f"{block_name} holds {own_shapes} shapes and {block.child_cells()} child cells")
    found = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    if found != placements:
        faults.append(f"{top_name} places {block_name} {found} times, its netlist {placements}")
    print(f"gds: {path} places {block_name} {found} times, {own_shapes} shapes of its own, "
          f"{block.child_cells()} child cells")

# klayout exits with 0 on sys.exit with a message, so the message is printed and the code given
for fault in faults:
    print(f"gds: {path}: {fault}")
sys.exit(1 if faults else 0)
