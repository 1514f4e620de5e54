import os

import pya

platform = os.environ["PLATFORM_DIR"]
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
lefs = [os.path.join(platform, "lef", name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")

# outlines, blockages and the two top metals only: (fill, frame, dither pattern)
styles = {
    "OUTLINE": (0xa8b8e0, 0x8098d0, 1),
    "PLACEMENT_BLK": (0xd04040, 0xd04040, 3),
    "TopMetal1": (0x40a040, 0x40a040, 1),
    "TopMetal2": (0xc08020, 0xc08020, 1),
}
layout = view.cellview(index).layout()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = layout.get_info(props.layer_index()).name if props.layer_index() >= 0 else ""
    props.visible = name in styles
    if name in styles:
        props.fill_color, props.frame_color, props.dither_pattern = styles[name]
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
size = int(os.environ.get("IMAGE_SIZE", "1000"))
view.save_image(os.environ["IMAGE_FILE"], size, size)
