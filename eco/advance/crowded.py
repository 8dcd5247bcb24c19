"""Routing usage of the release's wires, tile by tile, for the transmit-advance ECO.

Run with openroad -python. Reads the release's final database, adds up the length of
its signal and clock wires on each routing layer in square tiles, divides it by the
tile's track length on that layer (tracks from the layer's pitch), and writes the tiles
whose usage over met1 to met4 reaches the threshold:

    # tile_um threshold
    x_min y_min x_max y_max usage      (um, one tile a line)

eco/advance/eco.tcl keeps the ECO's new cells off these tiles, since the detailed route
of eco_29 left every violation in the most used of them.
"""

import argparse
import collections
import sys

import odb

LAYERS = ("met1", "met2", "met3", "met4")


def usage_map(block, tile):
    """Wire length (um) per (layer, column, row), and the layers' pitches (um)."""
    micron = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    pitches = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None or layer.getPitch() <= 0:
            sys.exit(f"crowded: no routing pitch for {name}")
        pitches[name] = layer.getPitch() / micron
    length = collections.defaultdict(float)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia() or shape.layer is None:
                    continue
                name = shape.layer.getName()
                if name not in pitches:
                    continue
                x0, y0 = box.xMin() / micron, box.yMin() / micron
                x1, y1 = box.xMax() / micron, box.yMax() / micron
                horizontal = x1 - x0 >= y1 - y0
                low, high = (x0, x1) if horizontal else (y0, y1)
                across = int(((y0 + y1) if horizontal else (x0 + x1)) / 2 / tile)
                position = low
                while position < high:
                    step = min(high, (int(position / tile) + 1) * tile)
                    key = (int(position / tile), across) if horizontal else (across, int(position / tile))
                    length[(name,) + key] += step - position
                    position = step
    return length, pitches


def crowded_tiles(length, pitches, tile, threshold):
    capacity = sum(tile * tile / pitch for pitch in pitches.values())
    totals = collections.defaultdict(float)
    for (name, column, row), value in length.items():
        totals[(column, row)] += value
    return sorted((key, total / capacity) for key, total in totals.items() if total / capacity >= threshold)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--threshold", type=float, required=True)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    length, pitches = usage_map(block, args.tile)
    if not length:
        sys.exit("crowded: the database has no routed wires")
    tiles = crowded_tiles(length, pitches, args.tile, args.threshold)
    with open(args.out, "w") as out:
        out.write(f"# {args.tile} {args.threshold}\n")
        for (column, row), usage in tiles:
            out.write(f"{column * args.tile:.1f} {row * args.tile:.1f} {(column + 1) * args.tile:.1f} "
                      f"{(row + 1) * args.tile:.1f} {usage:.3f}\n")
    print(f"crowded: {len(tiles)} tiles of {args.tile} um at {args.threshold:.0%} or more of the tracks on "
          f"{', '.join(LAYERS)}")


if __name__ == "__main__":
    main()
