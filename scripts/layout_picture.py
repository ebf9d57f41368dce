# Layout picture of a DEF with the kit's LEFs: klayout -zz -r scripts/layout_picture.py -rd def_file=F -rd png_file=P
import glob
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cells by their first metal, macros by their fourth, with outlines, regions and blockages
shown = ("M1 ", "M4 ", "OUTLINE ", "REGIONS ", "PLACEMENT_BLK ")
colours = {"M1 ": 0xb8b8b8, "M4 ": 0x1f3f8f, "OUTLINE ": 0x000000, "REGIONS ": 0xd02020, "PLACEMENT_BLK ": 0xe0a000}
for layer in view.each_layer():
    layer.visible = layer.source.startswith(shown)
    for prefix, colour in colours.items():
        if layer.source.startswith(prefix):
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 1 if prefix in ("OUTLINE ", "REGIONS ", "PLACEMENT_BLK ") else 0
view.zoom_fit()
view.save_image(png_file, 1400, 600)
print("wrote", png_file)
