import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: python3 scripts/layout_png.py DEF PNG
def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeregfile_64x64.lef",
)]
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

view.zoom_fit()
view.save_image(png_path, 600, 900)
