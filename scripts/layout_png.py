#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

kit = "/opt/orfs/flow/platforms/asap7"
lefs = [
    f"{kit}/lef/asap7_tech_1x_201209.lef",
    f"{kit}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{kit}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{kit}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{kit}/lef/fakeregfile_128x64.lef",
    f"{kit}/lef/fakeregfile_64x64.lef",
    f"{kit}/lef/fakeram_256x128.lef",
] + sys.argv[3:]

def_path = sys.argv[1]
png_path = sys.argv[2]

# cells as outlines, macros and placement from the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# the longer side of the outline takes 1,000 pixels
box = view.active_cellview().layout().top_cell().dbbox()
scale = 1000 / max(box.width(), box.height())
view.save_image(png_path, int(box.width() * scale) + 20, int(box.height() * scale) + 20)
