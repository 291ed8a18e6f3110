# Picture of a final layout from its GDS, with the kit's layer colours, for klayout -zz
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Metal2 to TopMetal2 only: Metal1, diffusion and poly of the cells hide the wires at this scale.
shown = {10, 30, 50, 67, 126, 134}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    node.next()

view.zoom_fit()
box = view.cellview(0).cell.bbox()
width = int(image_width)
view.save_image(out_file, width, int(width * box.height() / box.width()))
