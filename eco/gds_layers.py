# ============================================================================
# gds_layers.py  GDS layers that differ between two layouts
# ============================================================================

# Usage: klayout -b -r eco/gds_layers.py -rd base=BASE.gds -rd eco=ECO.gds -rd out=FILE

import pya

# sg13g2 drawing layers by GDS number (the kit's layer table)
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
    19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def layer_name(info):
    return "%s %d/%d" % (NAMES.get(info.layer, "layer"), info.layer, info.datatype)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def cell_layers(layout, index, memo):
    # Layers that a cell and its children carry
    if index in memo:
        return memo[index]
    cell = layout.cell(index)
    found = set()
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            found.add(layer_name(layout.get_info(layer)))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, memo)
    memo[index] = found
    return found


def top_content(layout):
    # The top cell's own shapes by layer, and its instances by cell with the
    # layers each carries
    top = layout.top_cell()
    shapes = {}
    for layer in layout.layer_indexes():
        items = [shape.to_s() for shape in top.shapes(layer).each()]
        if items:
            shapes[layer_name(layout.get_info(layer))] = sorted(items)
    memo = {}
    instances = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        key = (cell.name, str(instance.cplx_trans), instance.is_regular_array() and str(instance.a) + str(instance.b) or "")
        instances[key] = cell_layers(layout, instance.cell_index, memo)
    return shapes, instances


base_layout = read(base)
eco_layout = read(eco)
base_shapes, base_instances = top_content(base_layout)
eco_shapes, eco_instances = top_content(eco_layout)
every = set()
for layout in (base_layout, eco_layout):
    every |= set(layer_name(layout.get_info(layer)) for layer in layout.layer_indexes())

changed = {}
for name in set(base_shapes) | set(eco_shapes):
    before = base_shapes.get(name, [])
    after = eco_shapes.get(name, [])
    if before != after:
        changed.setdefault(name, [0, 0])[0] += len(set(before) ^ set(after))

for key in set(base_instances) ^ set(eco_instances):
    layers = base_instances.get(key) or eco_instances.get(key) or set()
    for name in layers:
        changed.setdefault(name, [0, 0])[1] += 1

with open(out, "w") as report:
    report.write("layer,shapes_differing,instances_differing\n")
    for name in sorted(every | set(changed)):
        shapes, instances = changed.get(name, [0, 0])
        report.write("%s,%d,%d\n" % (name, shapes, instances))
        print("GDS layers: %s %s (%d shapes, %d via or cell instances)"
              % (name, "changed" if shapes or instances else "unchanged", shapes, instances))
