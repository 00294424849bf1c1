# Mask layers that differ between two GDS files, for a metal-only ECO. Run by klayout -b
# with before, after, layer_map and summary set by -rd. Cells are compared by name, each
# with its own shapes and instances, so a cell that both files share unchanged costs no
# flattening. The run fails when a layer other than a metal or via changed, when nothing
# changed, or when an input is missing.
import sys

import pya


def stop(message):
    print("FAIL " + message)
    sys.exit(1)


# Metal and via layers by GDS number, from the layer map (name, purpose, layer, datatype)
routing_layers = {}
try:
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not fields[0].startswith("#") and fields[2].isdigit():
                if fields[0].startswith(("Metal", "Via", "TopMetal", "TopVia")):
                    routing_layers[int(fields[2])] = fields[0]
except OSError as error:
    stop("run: %s" % error)
if not routing_layers:
    stop("run: no metal or via layer in %s" % layer_map)

layouts = []
for path in (before, after):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop("run: %s" % error)
    layouts.append(layout)


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[(info.layer, info.datatype)] = items
    return shapes


def cell_instances(cell):
    return sorted("%s %s" % (instance.cell.name, instance.dcplx_trans) + (
        " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else "")
        for instance in cell.each_inst())


def subtree_layers(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


changed = {}


def note(layer, cell_name, what):
    changed.setdefault(layer, set()).add("%s (%s)" % (cell_name, what))


before_layout, after_layout = layouts
before_cells = {cell.name: cell for cell in before_layout.each_cell()}
after_cells = {cell.name: cell for cell in after_layout.each_cell()}
for name in sorted(set(before_cells) | set(after_cells)):
    if name not in before_cells or name not in after_cells:
        layout, cell = (after_layout, after_cells[name]) if name in after_cells else (before_layout, before_cells[name])
        for layer in subtree_layers(layout, cell):
            note(layer, name, "cell only in one file")
        continue
    old_shapes = cell_shapes(before_layout, before_cells[name])
    new_shapes = cell_shapes(after_layout, after_cells[name])
    for layer in set(old_shapes) | set(new_shapes):
        if old_shapes.get(layer) != new_shapes.get(layer):
            note(layer, name, "shapes")
    old_instances = cell_instances(before_cells[name])
    new_instances = cell_instances(after_cells[name])
    if old_instances != new_instances:
        moved = set(old_instances) ^ set(new_instances)
        for child in sorted({item.split()[0] for item in moved}):
            layout, cells = (after_layout, after_cells) if child in after_cells else (before_layout, before_cells)
            for layer in subtree_layers(layout, cells[child]):
                note(layer, name, "instances of " + child)

lines = []
failed = False
for layer in sorted(changed):
    mask = routing_layers.get(layer[0])
    label = "%s %d/%d" % (mask or "layer", layer[0], layer[1])
    where = ", ".join(sorted(changed[layer])[:4])
    if mask is None:
        lines.append("FAIL base/%d/%d: changed in %s" % (layer[0], layer[1], where))
        failed = True
    else:
        lines.append("INFO changed %s in %s" % (label, where))
stack = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
masks = sorted({routing_layers[layer[0]] for layer in changed if layer[0] in routing_layers},
               key=lambda name: stack.index(name) if name in stack else len(stack))
if not changed:
    lines.append("FAIL layers: no layer changed")
    failed = True
lines.append("INFO masks changed: %s" % (" ".join(masks) if masks else "none"))
lines.append("gds-layers: " + ("FAIL" if failed else "all passed, metal and via masks only"))
with open(summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
