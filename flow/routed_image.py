# Run as: klayout -b -r flow/routed_image.py -rd def_file=6_final.def -rd out=routed.png
import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + name for name in [
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeram_256x64.lef"]]
config.read_lef_with_def = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.save_image(out, 1600, 1010)
