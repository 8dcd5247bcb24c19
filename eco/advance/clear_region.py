"""Wires off the release nets in the ECO's routing region, for openroad -python.

The ECO puts about a thousand cells and fifteen hundred nets into the routed register
file. Kept wires under the new cells and across the changed nets' guides then short with
the new routes (50,203 violations after the first pass on the ECO's first trial, 43,953
after the second), and the detailed router rips them up only slowly. These nets lose
their wires here and keep their guides, so that the router lays them out again together
with the changed nets. Clock nets keep their wires unless a new cell sits under them.
"""
import collections
import sys

import odb

database_path, changed_path, cells_path, out_path = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
halo = block.getDbUnitsPerMicron() // 5
bin_size = 5 * block.getDbUnitsPerMicron()


def boxes_by_bin(boxes):
    index = collections.defaultdict(list)
    for key, box in boxes:
        for column in range(box[0] // bin_size, box[2] // bin_size + 1):
            for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                index[(key, column, row)].append(box)
    return index


def overlaps(index, key, box):
    for column in range(box[0] // bin_size, box[2] // bin_size + 1):
        for row in range(box[1] // bin_size, box[3] // bin_size + 1):
            for other in index.get((key, column, row), ()):
                if box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]:
                    return True
    return False


# footprints of the new cells, on the layers that cells use
cells = []
for name in open(cells_path).read().split():
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"clear region: no cell {name}")
    bbox = inst.getBBox()
    cells.append(("cell", (bbox.xMin() - halo, bbox.yMin() - halo, bbox.xMax() + halo, bbox.yMax() + halo)))
cell_index = boxes_by_bin(cells)

# guides of the changed nets, layer by layer
changed = set(open(changed_path).read().split())
guides = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        continue
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
guide_index = boxes_by_bin(guides)

# kept nets in the region
cleared = []
clock_kept = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial() or net.getName() in changed:
        continue
    under_cell = False
    in_guides = False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path) and not under_cell:
        while paths.getNextShape(shape):
            layer = shape.layer.getName()
            box = (shape.shape.xMin(), shape.shape.yMin(), shape.shape.xMax(), shape.shape.yMax())
            if layer in ("li1", "mcon", "met1") and overlaps(cell_index, "cell", box):
                under_cell = True
                break
            if not in_guides and overlaps(guide_index, layer, box):
                in_guides = True
    if under_cell or (in_guides and net.getSigType() != "CLOCK"):
        cleared.append(net)
    elif in_guides:
        clock_kept += 1

for net in cleared:
    if len(net.getGuides()) == 0:
        sys.exit(f"clear region: {net.getName()} has no guides to route on")
    odb.dbWire_destroy(net.getWire())
with open(out_path, "w") as out:
    out.write("\n".join(sorted(net.getName() for net in cleared)) + "\n")
odb.write_db(database, database_path)
print(f"clear region: {len(cleared)} release nets lose their wires, {clock_kept} clock nets in the region keep theirs")
