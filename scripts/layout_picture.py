# Layout picture of a placed or routed block
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the kit's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
                    if name.endswith(".lef")]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"picture: {def_file}, top cell {top.name}, box {top.dbbox()}")

# Draw it at a fixed width, keeping the outline's aspect
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()) + 40)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), 0)
view.add_missing_layers()
view.max_hier()
view.zoom_box(box.enlarged(1.0, 1.0))
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file} ({width} x {height})")
