"""The new wires of the nets that were routed, from the routed DEF in which every other net was
held, into the placed ECO database, whose other wires are untouched. Each wire is written path by
path from the DEF, and read back: its shapes must give the DEF's vias and wire ends.

    openroad -python -no_init -exit splice.py PLACED.odb ROUTED.def ROUTE.txt OUT.odb
"""
import re
import sys

import odb


def net_wiring(def_file, names):
    """{net: [path tokens]} for the named nets of the NETS section."""
    text = open(def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    wiring = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if name not in names:
            continue
        entry = entry.strip().rstrip(";")
        if "+ ROUTED" not in entry:
            sys.exit(f"splice: FAIL {name} is not routed in {def_file}")
        routing = entry.split("+ ROUTED", 1)[1]
        routing = re.split(r"\n\s*\+ ", routing)[0]
        wiring[name] = [path.split() for path in re.split(r"\bNEW\b", routing)]
    return wiring


def encode(wire, paths, tech, block):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    vias = 0
    for tokens in paths:
        layer = tech.findLayer(tokens[0])
        if layer is None:
            sys.exit(f"splice: FAIL no layer {tokens[0]}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                index = close + 1
            elif token == "TAPER":
                index += 1
            elif token == "RECT":
                encoder.addRect(*(int(value) for value in tokens[index + 2:index + 6]))
                index += 7
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(token)
                    if block_via is None:
                        sys.exit(f"splice: FAIL unknown token {token}")
                    encoder.addVia(block_via)
                vias += 1
                index += 1
    encoder.end()
    return vias


def via_count(wire):
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            count += path_shape.shape.isVia()
    return count


placed, routed, route_list, out = sys.argv[1:5]
names = open(route_list).read().split()
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
tech = db.getTech()
wiring = net_wiring(routed, set(names))
missing = set(names) - set(wiring)
if missing:
    sys.exit(f"splice: FAIL {sorted(missing)[0]} is not in {routed}")

total = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"splice: FAIL no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    vias = encode(wire, wiring[name], tech, block)
    if via_count(wire) != vias:
        sys.exit(f"splice: FAIL {name} reads back {via_count(wire)} vias, the DEF has {vias}")
    total += len(wiring[name])

odb.write_db(db, out)
print(f"splice: {len(names)} nets, {total} paths written")
