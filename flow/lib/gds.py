import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("macro_names", nargs="*", metavar="macro")
parser.add_argument("--block", nargs=2, metavar=("LEF", "GDS"))
arguments = parser.parse_args()
def_file = os.path.abspath(arguments.def_file)
gds_file = os.path.abspath(arguments.gds_file)
macro_names = arguments.macro_names
block_lef = block_gds = None
if arguments.block:
    block_lef, block_gds = (os.path.abspath(path) for path in arguments.block)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["FLOW_BLOCK"]
vt_tags = ["L", "R", "SL"]

# TECHNOLOGY
# The platform's layer map comes with its technology file. Its LEF paths are
# relative and would be read from the DEF's folder, where they miss and the
# vias are dropped with only a warning, so every LEF is named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in macro_names]
if block_lef:
    lef_files.append(block_lef)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF AND CELLS
# The cells keep the LEF abstracts until the kit's layouts replace them. A
# macro has no layout and stays an empty cell, which sign-off takes as a black
# box. Vias that the DEF reader made are kept.
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

if block_gds is None:
    for vt in vt_tags:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
else:
    # BLOCK LAYOUT
    # The block's own GDS replaces its abstract. Copying its tree doubles every
    # standard cell that the top uses too, so each copy's instances are moved to
    # the top's cell of that name and the copy is deleted. The block's vias and
    # macros stay cells of their own, and its empty cells are its macros.
    block_layout = db.Layout()
    block_layout.read(block_gds)
    block_name = os.path.splitext(os.path.basename(block_lef))[0]
    block_top = block_layout.cell(block_name)
    if block_top is None:
        sys.exit(f"gds: no cell {block_name} in {block_gds}")
    macro_names += [cell.name for cell in block_layout.each_cell() if cell.is_empty()]
    layout.cell(block_name).copy_tree(block_top)
    cell_pattern = re.compile(r"(.+_ASAP7_75t_(?:%s))\$\d+" % "|".join(vt_tags))
    for cell in list(layout.each_cell()):
        match = cell_pattern.fullmatch(cell.name)
        if match is None or not layout.has_cell(match.group(1)):
            continue
        original = layout.cell(match.group(1)).cell_index()
        for parent_index in {parent.parent_cell_index() for parent in cell.each_parent_inst()}:
            for instance in list(layout.cell(parent_index).each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = original
        layout.delete_cell(cell.cell_index())

    # STANDARD CELLS
    # Every standard cell that is still empty takes the kit's layout.
    kit = db.Layout()
    for vt in vt_tags:
        kit.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for cell in layout.each_cell():
        if cell.is_empty() and kit.has_cell(cell.name):
            source = kit.cell(cell.name)
            for layer in kit.layer_indexes():
                info = kit.get_info(layer)
                cell.shapes(layout.layer(info)).insert(source.shapes(layer))

# TOP CELL ONLY
# Copying the tree leaves out the kit's cells that the design does not use.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and cell.name not in macro_names]
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)))
instances = sum(1 for _ in output.cell(top_name).each_inst())
output.write(gds_file)
block_note = f", {block_name} from {block_gds}" if block_gds else ""
print(f"gds: {gds_file} with {instances} instances{block_note}")
