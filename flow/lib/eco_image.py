# Close-up of an ECO, run by klayout -zz with def_file, lefs, out, width, marks, window and
# nets set by -rd: wires of the touched nets drawn bold, used spares and their neighbours boxed
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
for key, value in [("text-visible", "false"), ("cell-box-visible", "false"), ("ghost-cells-visible", "false"),
                   ("grid-visible", "false"), ("background-color", "#ffffff")]:
    view.set_config(key, value)
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

with open(nets) as handle:
    touched = set(line.strip() for line in handle if line.strip())

# Touched nets' wires and vias copied to a layer of their own
eco_layer = layout.layer(pya.LayerInfo(1001, 0, "ECO_WIRES"))
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if not (info.name.startswith("Metal") or info.name.startswith("Via")) or info.name.endswith("PIN"):
        continue
    for shape in top.shapes(index).each():
        if shape.property("net") in touched:
            top.shapes(eco_layer).insert(shape)
            copied += 1
if copied == 0:
    raise SystemExit("no wire of a touched net in " + def_file)

spare_layer = layout.layer(pya.LayerInfo(1002, 0, "USED_SPARES"))
cell_layer = layout.layer(pya.LayerInfo(1003, 0, "ECO_CELLS"))
with open(marks) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(spare_layer if kind == "spare" else cell_layer).insert(box)

# Layer, fill, frame, dither pattern (0 solid, 1 hollow, 5 sparse)
styles = [
    ("OUTLINE", 0xdde6ee, 0x5f7a91, 1),
    ("Metal2", 0xe8dede, 0xe0d0d0, 5),
    ("Metal3", 0xdedee8, 0xd0d0e0, 5),
    ("Metal4", 0xe4e4e4, 0xd4d4d4, 5),
    ("Metal5", 0xdee8f0, 0xd0e0ec, 5),
    ("ECO_CELLS", 0x4060c0, 0x2040a0, 1),
    ("USED_SPARES", 0xe02020, 0xc00000, 1),
    ("ECO_WIRES", 0xff8000, 0xc04000, 0),
]
sources = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in sources:
        sources[info.name] = "%d/%d" % (info.layer, info.datatype)
for name, fill, frame, pattern in styles:
    if name not in sources:
        continue
    node = pya.LayerPropertiesNode()
    node.source = sources[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 3 if name in ("USED_SPARES", "ECO_CELLS", "ECO_WIRES") else 1
    view.insert_layer(view.end_layers(), node)

with open(window) as handle:
    x0, y0, x1, y1 = (float(value) for value in handle.read().split())
# At least a third as tall as wide, so that the wires stay apart
middle = (y0 + y1) / 2
half = max((y1 - y0) / 2, (x1 - x0) / 6)
box = pya.DBox(x0, middle - half, x1, middle + half)
view.zoom_box(box)
height = int(int(width) * box.height() / box.width())
view.save_image(out, int(width), height)
print("eco picture: %d wire shapes of %d touched nets" % (copied, len(touched)))
