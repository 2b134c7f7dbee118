# Layout picture

import os
import sys

import pya

build = globals().get("build", "build/flow")
stage = globals().get("stage", "place")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
if stage == "place":
    def_path = os.path.join(build, "reports", "place.def")
else:
    def_path = os.path.join(build, f"{stage}.def")
png_path = os.path.join(build, "reports", f"{stage}.png")
if not os.path.exists(def_path):
    sys.exit(f"picture: {def_path} is missing")

# Read the DEF over the kit's LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
print(f"picture: reading {def_path}")
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# Show cell outlines, macros, straps and pins, and the signal wires of a routed stage
layout = view.cellview(0).layout()
shown = ("OUTLINE", "TopMetal1", "Metal5", "PIN")
if stage != "place":
    shown = shown + ("Metal2", "Metal3", "Metal4")
for layer in view.each_layer():
    name = layout.get_info(layer.layer_index()).name or ""
    layer.visible = name.startswith(shown) or "PIN" in name
view.set_config("background-color", "#ffffff")
view.zoom_fit()

# Write a small PNG
view.save_image(png_path, 1050, 700)
print(f"picture: wrote {png_path}, {os.path.getsize(png_path)} bytes")
