import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--picture", help="PNG of the whole layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ("fakeram_256x128", "fakeram_256x64", "fakeram_32x46")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]
lefs += [f"{macro}.lef" for macro in macros]
libraries = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds"]
target = os.path.abspath(arguments.gds_file)
picture = os.path.abspath(arguments.picture) if arguments.picture else None

# the technology's LEF paths count from the DEF's folder, so the DEF is read from there
os.chdir(os.path.dirname(os.path.abspath(arguments.def_file)))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]

layout = db.Layout()
layout.read(os.path.basename(arguments.def_file), options)
top = layout.top_cell()

# cells take the library layout
# the DEF reader fills each cell with its LEF abstract. Those are cleared and the library GDS is
# read on top, which fills the cells of the same name. Vias from the DEF keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in libraries:
    layout.read(os.path.join(platform, "gds", name))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top.name)
streamed_top.copy_tree(top)

errors = []
for cell in streamed.each_cell():
    if cell.cell_index() == streamed_top.cell_index():
        continue
    if cell.is_empty() and cell.name not in macros:
        errors.append(f"no layout for cell {cell.name}")
    if cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# vias
# a DEF read without its LEF loses the signal vias with only a warning, so their shapes are counted.
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0), "V7": (75, 0)}
shapes = {}
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    count = sum(cell.shapes(index).size() for cell in streamed.each_cell())
    shapes[(info.layer, info.datatype)] = shapes.get((info.layer, info.datatype), 0) + count
for via, key in via_layers.items():
    print(f"gds: {via} {shapes.get(key, 0)} shapes")
    if shapes.get(key, 0) == 0:
        errors.append(f"no {via} shapes")

if errors:
    for error in errors[:20]:
        print(f"gds: {error}")
    sys.exit(f"gds: {len(errors)} errors, {target} not written")

streamed.write(target)
print(f"gds: {target} written, top {streamed_top.name}, {len(list(streamed.each_cell()))} cells")

if picture:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(target, technology.name)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 750)
    print(f"gds: {picture} written")
