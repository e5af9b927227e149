# Renders a placed or routed DEF with the kit's LEFs to a PNG.
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
def_path, png_path = sys.argv[1], sys.argv[2]
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]

# LEF AND DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
] + extra_lefs
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_path, options, True)

# A flat copy without texts keeps pin and cell names out of the picture.
layout = view.cellview(0).layout()
top = view.cellview(0).cell
top.flatten(True)
for layer in layout.layer_indexes():
    texts = [shape for shape in top.shapes(layer).each(db.Shapes.STexts)]
    for shape in texts:
        top.shapes(layer).erase(shape)
view.max_hier()

# Pin names and labels clutter a whole-block picture, and so does a dense
# supply mesh on the top layers, which KWB_PICTURE_HIDE can name.
hidden = os.environ.get("KWB_PICTURE_HIDE", "").split()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    source = props.source.upper()
    if "LABEL" in source or "PIN" in source or any(re.match(name.upper() + r"\b", source) for name in hidden):
        props.visible = False
        view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
box = top.dbbox()
width = 800
view.save_image(png_path, width, int(width * box.height() / box.width()) + 20)
print(f"wrote {png_path}")
