import os
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ("fakeram_256x128", "fakeram_256x64", "fakeram_32x46")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# standard cells from the platform, SRAMs stay as abstracts
for gds in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", gds))
    for cell in library.each_cell():
        target_cell = layout.cell(cell.name)
        if target_cell is not None and target_cell.is_empty():
            target_cell.copy_tree(cell)

missing = [c.name for c in layout.each_cell() if c.is_empty() and c.name not in macros and c.cell_index() != top.cell_index()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")
layout.write(target)
print(f"gds: {target} written, top {top.name}")
