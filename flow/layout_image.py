# Picture of a placed layout, from its DEF and the LEF views, for klayout -zz
import pya

lef_files = lefs.split()
shown = layers.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")

layout = view.cellview(0).layout()

# The top cell's outline is the die, so it is drawn as a frame and only the cells' outlines are filled.
top = view.cellview(0).cell
outline = next(i for i in layout.layer_indexes() if layout.get_info(i).name == "OUTLINE")
die = top.bbox_per_layer(outline)
top.shapes(outline).clear()
top.shapes(layout.layer(pya.LayerInfo(1000, 0, "DIE"))).insert(die)
shown.append("DIE")
colours = {
    "DIE": 0x000000,
    "OUTLINE": 0x909090,
    "PLACEMENT_BLK": 0xff8000,
    "Metal4": 0x2060ff,
    "Metal5": 0x20a020,
    "TopMetal1": 0xc02020,
    "TopMetal2": 0x8020c0,
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name.endswith(".LABEL") or not any(name == layer or name.startswith(layer + ".") for layer in shown):
        continue
    base = name.split(".")[0]
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    colour = colours.get(base, 0x808080)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = {"OUTLINE": 0, "DIE": 1, "TopMetal1": 1, "TopMetal2": 1}.get(base, 5)
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out_file, int(width), int(int(width) * float(aspect)))
