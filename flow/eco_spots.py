# Nets near marked spots

# The router can redraw the same shape at a marked spot, so every net near it is listed for a new route.
# A spot that no net comes near does not describe this database, and the script fails.
import os
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), os.environ["SPOT_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
halo = round(float(os.environ["SPOT_HALO_UM"]) * dbu)

spots = []
for text in os.environ["SPOTS"].split():
    layer_name, x, y = text.split(":")
    layer = tech.findLayer(layer_name)
    if layer is None:
        sys.exit(f"Spots: no layer {layer_name} in the database")
    spots.append((text, layer_name, round(float(x) * dbu), round(float(y) * dbu)))

near = {text: set() for text, *_ in spots}
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            layers = {item.layer.getName()} if item.layer else set()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            for text, spot_layer, x, y in spots:
                if spot_layer not in layers:
                    continue
                if shape.xMin() - halo <= x <= shape.xMax() + halo and shape.yMin() - halo <= y <= shape.yMax() + halo:
                    near[text].add(net.getName())

names = set()
for text, found in near.items():
    if not found:
        sys.exit(f"Spots: no signal net comes within {halo / dbu} um of {text}")
    print(f"Spots: {text}: {' '.join(sorted(found))}")
    names |= found
with open(os.environ["SPOT_OUTPUT"], "w") as output:
    output.write("".join(f"{name}\n" for name in sorted(names)))
