import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["GDS_TOP"]
extra_lefs = os.environ.get("GDS_LEFS", "").split()
extra_cells = os.environ.get("GDS_CELLS", "").split()

# the kit ships no drawing of its memories, so they stay empty cells with their pins in the LEF
allowed_empty = re.compile(r"fake(ram|regfile).*")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# the LEF files by full path: the technology's own list counts from the DEF's folder
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    *(os.path.join(platform, "lef", f"{macro}.lef") for macro in
      ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x32")),
    *(os.path.abspath(path) for path in extra_lefs),
]

# vias of each level keep apart by name
lefdef.via_cellname_prefix = f"VIA_{top_name}_"

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(top_name)

# cells keep only their own drawings
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"):
    layout.read(os.path.join(platform, "gds", path))


# a block's GDS goes under its empty cell; cells that the layout already holds by name are shared
def graft(source_layout, source, target):
    mapped = {}

    def target_of(index):
        if index in mapped:
            return mapped[index]
        cell = source_layout.cell(index)
        if index == source.cell_index():
            new = target
        elif layout.has_cell(cell.name):
            mapped[index] = layout.cell(cell.name).cell_index()
            return mapped[index]
        else:
            new = layout.create_cell(cell.name)
        mapped[index] = new.cell_index()
        for layer in source_layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                new.shapes(layout.layer(source_layout.get_info(layer))).insert(shape)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = target_of(instance.cell_index)
            new.insert(array)
        return mapped[index]

    target_of(source.cell_index())


for path in extra_cells:
    block = pya.Layout()
    block.read(path)
    for block_top in block.top_cells():
        if not layout.has_cell(block_top.name):
            print(f"gds: {path} holds {block_top.name}, which the layout does not use")
            sys.exit(1)
        target = layout.cell(block_top.name)
        if not target.is_empty():
            print(f"gds: {block_top.name} is drawn twice")
            sys.exit(1)
        graft(block, block_top, target)
        print(f"gds: {block_top.name} from {path}")

# only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} stays empty")
        else:
            print(f"gds: {cell.name} has no drawing")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

# klayout exits with 0 on sys.exit with a message, so the message is printed and the code given
if errors:
    print(f"gds: {errors} faults, nothing written")
    sys.exit(1)

# no time stamps, so that the same layout streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(os.environ["GDS_OUT"], save_options)
print(f"gds: wrote {os.environ['GDS_OUT']} with {result.cells()} cells")
