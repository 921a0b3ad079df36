import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs_list.split()

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# Standard cells show by threshold voltage through their implant layers, macros through their M4 blockage.
# A routed layout shows its signal metal instead.
colours = {
    "LVTN.OBS": 0x6fa8dc,
    "RVTN.OBS": 0x93c47d,
    "SLVTN.OBS": 0xe06666,
    "M4.OBS": 0x999999,
}
if globals().get("routed") == "1":
    colours = {
        "M2": 0x6fa8dc,
        "M3": 0x93c47d,
        "M4": 0xf6b26b,
        "M5": 0xe06666,
        "M6": 0x8e7cc3,
        "M4.OBS": 0x999999,
    }
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layout.get_info(layer.layer_index()).name if layer.layer_index() >= 0 else ""
    layer.visible = name in colours
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 0
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(image_file, int(width), int(height))
