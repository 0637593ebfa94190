import pya

# METALS
# GDS layer of each metal (datatype 0) and its colour.
METALS = {
    19: 0x3070FF,  # M1
    20: 0xE04040,  # M2
    30: 0x30B030,  # M3
    40: 0xF0A000,  # M4
    50: 0x9050E0,  # M5
    60: 0x20B0B0,  # M6
    70: 0xE050B0,  # M7
    80: 0x707070,  # M8
    90: 0xA0A0A0,  # M9
}

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821 (set by klayout -rd)
view.clear_layers()
for layer, colour in METALS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 2048, 2048)  # noqa: F821
