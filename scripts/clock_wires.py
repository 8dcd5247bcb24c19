"""Routed length by layer of the nets that scripts/clock_paths.tcl lists"""
import re
import sys

import odb

if len(sys.argv) < 3:
    sys.exit("usage: openroad -python scripts/clock_wires.py ODB PATHS_LOG...")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

names = set()
for log in sys.argv[2:]:
    with open(log) as lines:
        for line in lines:
            match = re.search(r"net (\S+)$", line.strip())
            if match:
                names.add(match.group(1))
if not names:
    sys.exit(f"no nets named in {' '.join(sys.argv[2:])}")

for name in sorted(names):
    net = block.findNet(name.replace("\\", ""))
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None:
        sys.exit(f"no net {name}")
    if net.getWire() is None:
        print(f"{name} no wire")
        continue
    lengths = {}
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            segment = shape.shape
            if segment.isVia():
                continue
            layer = segment.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0) + abs(segment.getDX() - segment.getDY())
    total = sum(lengths.values()) / micron
    layers = ", ".join(f"{layer} {length / micron:.0f}" for layer, length in sorted(lengths.items()))
    print(f"{name} {total:.0f} um: {layers}")
