# usage: klayout -zz -r scripts/layout_picture.py -rd def_file=IN.def -rd png_file=OUT.png
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("draw-cell-boxes", "false")

# outlines of cells and macros, and the M7 straps
wanted = {"OUTLINE": "#1f4e9c", "M7": "#d08030"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    source = props.source
    key = next((k for k in wanted if source.startswith(k + " ") or source.startswith(k + "/") or source.split("@")[0].strip() == k), None)
    if key is None:
        props.visible = False
    else:
        props.visible = True
        props.fill_color = int(wanted[key][1:], 16)
        props.frame_color = int(wanted[key][1:], 16)
        props.dither_pattern = 1 if key == "OUTLINE" else 0
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 620)
