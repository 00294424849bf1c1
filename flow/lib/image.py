# Placement picture, run by klayout -zz with def_file, lefs, out and width set by -rd
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.clear_layers()

# Layer, fill, frame, dither pattern (0 solid, 1 hollow)
styles = [
    ("REGIONS", 0xfff2b3, 0xc9a400, 0),
    ("OUTLINE", 0x9fb4c7, 0x5f7a91, 1),
    ("Metal4", 0x808080, 0x404040, 0),
    ("Metal5", 0x4a7bd0, 0x4a7bd0, 0),
    ("TopMetal1", 0xa040a0, 0xa040a0, 0),
    ("Metal2.PIN", 0xd02020, 0xd02020, 0),
    ("Metal3.PIN", 0xd02020, 0xd02020, 0),
]
layout = view.cellview(0).layout()

# Spare groups, drawn 10 um larger than their cells so that they show at this scale
try:
    marks
except NameError:
    marks = ""
if marks:
    mark_layer = layout.layer(pya.LayerInfo(1000, 0, "SPARES"))
    top = view.cellview(0).cell
    with open(marks) as handle:
        for line in handle:
            name, x0, y0, x1, y1 = line.split()
            box = pya.DBox(float(x0) - 10, float(y0) - 10, float(x1) + 10, float(y1) + 10)
            top.shapes(mark_layer).insert(box)
    styles.append(("SPARES", 0xe02020, 0xa00000, 0))

sources = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    sources[info.name] = "%d/%d" % (info.layer, info.datatype)
for name, fill, frame, pattern in styles:
    if name not in sources:
        continue
    node = pya.LayerPropertiesNode()
    node.source = sources[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
height = int(int(width) * box.height() / box.width())
view.save_image(out, int(width), height)
