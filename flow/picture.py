# Layout picture from the GDS

import pya

# Arguments from klayout -rd
gds = globals()["gds"]
png = globals()["png"]
layers = globals()["layers"]
width = int(globals().get("width", "800"))

# Load the layout with the platform's colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Show the cells' M1 and the signal layers, and leave out the M8 and M9 mesh
# The mesh covers the whole die and would hide the partitions, macros and
# channels below it.
colours = {19: 0xb0b0b0, 20: 0x4a90d9, 30: 0xe67e22, 40: 0x27ae60, 50: 0xc0392b,
           60: 0x8e44ad, 70: 0x16a085, 235: 0x000000}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 1 if layer.source_layer == 235 else 0
view.zoom_fit()

# Keep the picture's shape to the die's
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: wrote {png} at {width} x {height} px from {gds}")
