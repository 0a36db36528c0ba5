# Render a placed or routed dsd2pcm DEF to a small PNG.
# Run as: klayout -zz -r scripts/layout_png.py -rd def=FILE -rd out=FILE.png [-rd lefs="a.lef b.lef"]

import os

import pya

def_path = globals().get("def")
out_path = globals().get("out")
lef_paths = globals().get("lefs", "").split()
if not def_path or not out_path:
    raise SystemExit("layout_png: def and out are required")

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
if not lef_paths:
    lef_paths = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef",
        "fakeram_256x128.lef")]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_paths
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# cell outlines and placement only; the supply mesh hides the cells
for layer in view.each_layer():
    source = layer.source
    keep = "OUTLINE" in source or "M4" in source.split("/")[0] if "/" in source else "OUTLINE" in source
    layer.visible = bool(keep)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_path, 900, 620)
print(f"layout_png: wrote {out_path}")
