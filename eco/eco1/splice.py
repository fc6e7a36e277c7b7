"""The new wires of the nets that were routed, from the copy in which every other net was held, into
the placed ECO database, whose other wires are untouched. Both databases come from one file, so
their layers, vias and pins have the same ids, and each wire is appended whole. Each copied wire
is read back shape by shape against its source.

    openroad -python -no_init -exit splice.py PLACED.odb ROUTED.odb ROUTE.txt OUT.odb
"""
import sys

import odb


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechVia().getName() if shape.isVia() else shape.getTechLayer().getName()
            found.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


placed, routed, touched_list, out = sys.argv[1:5]
target = odb.dbDatabase.create()
odb.read_db(target, placed)
source = odb.dbDatabase.create()
odb.read_db(source, routed)
target_block = target.getChip().getBlock()
source_block = source.getChip().getBlock()

copied = 0
count = 0
for name in open(touched_list).read().split():
    source_net = source_block.findNet(name)
    target_net = target_block.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"splice: FAIL no net {name}")
    if source_net.getWire() is None:
        sys.exit(f"splice: FAIL {name} is not routed")
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    wire.append(source_net.getWire())
    expected = shapes(source_net.getWire())
    if shapes(wire) != expected:
        sys.exit(f"splice: FAIL the copy of {name} differs from its source")
    copied += 1
    count += len(expected)

odb.write_db(target, out)
print(f"splice: {copied} nets, {count} shapes copied")
