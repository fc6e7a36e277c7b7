"""Every routed net but the touched ones becomes a special net whose shapes are its wires, so
that the router routes the touched nets alone and moves no other wire. A net with wires on M1,
V1 or M2 over a new cell would block that cell's pins, so it is routed again with the touched
nets.

    openroad -python -no_init -exit hold_nets.py PLACED.odb TOUCHED.txt HELD.odb ROUTE.txt
"""
import sys

import odb

PIN_LAYERS = {"M1", "V1", "M2"}
NEW_CELLS = "eco1_"

placed, touched_list, held, route_list = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
touched = set(open(touched_list).read().split())
missing = touched - {net.getName() for net in block.getNets()}
if missing:
    sys.exit(f"hold_nets: FAIL no net {sorted(missing)[0]}")
cells = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(NEW_CELLS)]
if not cells:
    sys.exit("hold_nets: FAIL no new cells")


def over_new_cell(layer, shape):
    return layer in PIN_LAYERS and any(
        shape.xMin() < cell.xMax() and shape.xMax() > cell.xMin() and shape.yMin() < cell.yMax() and shape.yMax() > cell.yMin()
        for cell in cells)


def wire_shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            found.append((path_shape.shape, path_shape.point))
    return found


released = []
nets = 0
count = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in touched or wire is None:
        continue
    shapes = wire_shapes(wire)
    crossing = False
    for shape, point in shapes:
        if shape.isVia():
            via = shape.getTechVia()
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via else set()
            crossing |= any(over_new_cell(layer, shape) for layer in layers)
        else:
            crossing |= over_new_cell(shape.getTechLayer().getName(), shape)
    if crossing:
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape, point in shapes:
        if shape.isVia():
            # The path shape's point does not hold the via's place, so the via goes at the centre of
            # its box, which is its origin for a via whose box is centred on it.
            via = shape.getTechVia() or shape.getVia()
            box = via.getBBox()
            if box.xMin() + box.xMax() != 0 or box.yMin() + box.yMax() != 0:
                sys.exit(f"hold_nets: FAIL via {via.getName()} of {net.getName()} is not centred on its origin")
            odb.dbSBox_create(swire, via, (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2, "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    nets += 1

with open(route_list, "w") as out:
    for name in sorted(touched) + sorted(released):
        out.write(name + "\n")
odb.write_db(db, held)
print(f"hold_nets: {nets} nets held as {count} fixed shapes; {len(touched)} touched nets and "
      f"{len(released)} that cross a new cell on M1, V1 or M2 to route: {' '.join(sorted(released))}")
