#!/usr/bin/env python3
"""Per GDS layer, the shapes in which an ECO's GDS differs from its start (XOR)."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--map", required=True, help="the platform's layer map, for layer names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = {}
    for line in open(args.map):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#"):
            names.setdefault((int(words[2]), int(words[3])), words[0])

    layouts = []
    for path in (args.start, args.eco):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit("FAIL mask xor: %s has no single top cell" % path)
        layouts.append(layout)
    store = db.DeepShapeStore()
    store.threads = args.threads

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    changed = 0
    print("%-12s %9s %12s" % ("layer", "polygons", "area_um2"))
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            changed += 1
            name = names.get((layer, datatype), "%d/%d" % (layer, datatype))
            area = difference.area() * layouts[0].dbu ** 2
            print("%-12s %9d %12.3f" % ("%s %d/%d" % (name, layer, datatype), count, area))
    print("layers changed: %d" % changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
