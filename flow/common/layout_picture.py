# Layout picture of a level for the documents, drawn by KLayout from the level's DEF and the kit's LEFs.
# Run as: klayout -zz -r flow/common/layout_picture.py, with PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH and,
# for a top level, PICTURE_LEFS naming the hardened blocks' abstracts.
import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
kit_lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in kit_lefs] + os.environ.get("PICTURE_LEFS", "").split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# keep the aspect ratio of the die
box = view.box()
width = int(os.environ.get("PICTURE_WIDTH", "600"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
