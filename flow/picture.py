import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeregfile_128x64.lef",
]

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lefs]
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False
lefdef.produce_routing = True
lefdef.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.zoom_fit()

# SAVE
view.save_image(sys.argv[2], 900, 1000)
