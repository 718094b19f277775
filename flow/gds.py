import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--picture", help="PNG of the whole layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ("fakeram_256x128", "fakeram_256x64", "fakeram_32x46")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef"]
lefs += [f"{macro}.lef" for macro in macros]
libraries = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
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

# macro outlines for the picture, from the LEF sizes, since the abstracts carry pins alone
macro_sizes = {}
for macro in macros:
    text = open(os.path.join(platform, "lef", f"{macro}.lef")).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    macro_sizes[macro] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
macro_boxes = [instance.trans * macro_sizes[instance.cell.name] for instance in top.each_inst()
               if instance.cell.name in macros]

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

    # the picture shows standard-cell density in tiles, the macros and the die, without fill,
    # wiring or the power grid, which would cover everything else at this scale
    tile = 2.0
    unit = round(tile / layout.dbu)
    skipped = ("FILLER", "DECAP", "TAPCELL")
    area = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros or name.startswith(skipped) or name.startswith("VIA"):
            continue
        box = instance.bbox()
        key = (box.center().x // unit, box.center().y // unit)
        area[key] = area.get(key, 0.0) + box.area() * layout.dbu * layout.dbu

    drawing = db.Layout()
    drawing.dbu = layout.dbu
    canvas = drawing.create_cell(top.name)
    shades = ["#1f3a5f", "#2f6690", "#3a9bbf", "#9fd8cb", "#f4e285", "#f49d37"]
    density_layers = [drawing.layer(100 + level, 0) for level in range(len(shades))]
    for (column, row), used in area.items():
        level = min(len(shades) - 1, int(used / (tile * tile) * len(shades)))
        canvas.shapes(density_layers[level]).insert(db.Box(column * unit, row * unit, (column + 1) * unit, (row + 1) * unit))
    macro_layer = drawing.layer(200, 0)
    for box in macro_boxes:
        canvas.shapes(macro_layer).insert(box)
    die_layer = drawing.layer(201, 0)
    canvas.shapes(die_layer).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(drawing)
    view.cellview(index).set_cell_name(top.name)
    for level, color in enumerate(shades):
        node = lay.LayerPropertiesNode()
        node.source = f"{100 + level}/0@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, color, dither in (("200/0@1", 0x7a7a7a, 2), ("201/0@1", 0x000000, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = 0x000000
        node.width = 2
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 750)
    print(f"gds: {picture} written, cell density in {tile:g} um tiles, macros grey")
