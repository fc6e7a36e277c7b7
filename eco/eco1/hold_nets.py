"""Every routed net but the touched ones becomes a special net whose shapes are its wires, so
that the router routes the touched nets alone and moves no other wire. A net with wires on M1
or V1 over a new cell would block that cell's pins, so it is routed again with the touched nets,
as is each net of RELEASE.txt (the nets that an earlier round of the route could not pass). A
clock net is routed again only from that list, with its non-default rule.

    openroad -python -no_init -exit hold_nets.py PLACED.odb TOUCHED.txt HELD.odb ROUTE.txt [RELEASE.txt]
"""
import sys

import odb

PIN_LAYERS = {"M1", "V1"}
NEW_CELLS = "eco1_"

placed, touched_list, held, route_list = sys.argv[1:5]
release = set(open(sys.argv[5]).read().split()) if len(sys.argv) > 5 else set()
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
touched = set(open(touched_list).read().split())
missing = (touched | release) - {net.getName() for net in block.getNets()}
if missing:
    sys.exit(f"hold_nets: FAIL no net {sorted(missing)[0]}")
cells = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(NEW_CELLS)]
if not cells:
    sys.exit("hold_nets: FAIL no new cells")


def over_new_cell(layer, shape):
    return layer in PIN_LAYERS and any(
        shape.xMin() < cell.xMax() and shape.xMax() > cell.xMin() and shape.yMin() < cell.yMax() and shape.yMax() > cell.yMin()
        for cell in cells)


class Shape:
    """A copy of one wire or via shape: the iterator reuses its shape object."""

    def __init__(self, shape):
        self.via = (shape.getTechVia() or shape.getVia()) if shape.isVia() else None
        self.layer = None if self.via else shape.getTechLayer()
        self.box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def wire_shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            found.append(Shape(path_shape.shape))
    return found


released = []
nets = 0
count = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in touched or wire is None:
        continue
    shapes = wire_shapes(wire)
    crossing = net.getName() in release
    for shape in shapes:
        if shape.via:
            layers = {shape.via.getBottomLayer().getName(), shape.via.getTopLayer().getName()}
            crossing |= any(over_new_cell(layer, shape) for layer in layers)
        else:
            crossing |= over_new_cell(shape.layer.getName(), shape)
    if crossing:
        if net.getSigType() == "CLOCK" and net.getName() not in release:
            sys.exit(f"hold_nets: FAIL clock net {net.getName()} crosses a new cell on M1 or V1")
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape.via:
            # The path shape's point does not hold the via's place, so the via goes at the centre of
            # its box, which is its origin for a via whose box is centred on it.
            box = shape.via.getBBox()
            if box.xMin() + box.xMax() != 0 or box.yMin() + box.yMax() != 0:
                sys.exit(f"hold_nets: FAIL via {shape.via.getName()} of {net.getName()} is not centred on its origin")
            odb.dbSBox_create(swire, shape.via, (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2, "NONE")
        else:
            odb.dbSBox_create(swire, shape.layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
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
      f"{len(released)} more, which cross a new cell on M1 or V1 or were released, to route: {' '.join(sorted(released))}")
