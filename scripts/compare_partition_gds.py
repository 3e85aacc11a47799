#!/usr/bin/env python3
import sys

import klayout.db as db


def fail(text):
    print(f"compare_partition_gds: FAIL {text}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def region(layout, cell, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


# the top's merge puts every standard cell's shapes and labels into the same
# cell once for each GDS that holds it, so a repeated label counts once, as a
# repeated shape does in the area comparison
def labels(layout, cell, info):
    found = set()
    index = layout.find_layer(info)
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(top, top_path, name, path):
    cell = top.cell(name)
    if cell is None:
        fail(f"{top_path} has no cell {name}")
    partition = read(path)
    tops = partition.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    if partition.dbu != top.dbu:
        fail(f"{path} has a database unit of {partition.dbu} um, {top_path} one of {top.dbu} um")

    layers = sorted({(info.layer, info.datatype) for layout in (top, partition)
                     for info in layout.layer_infos()})

    # deep regions keep the hierarchy. on the slice, their XOR is about five
    # times faster than that of flat regions
    store = db.DeepShapeStore()
    for layer, datatype in layers:
        info = db.LayerInfo(layer, datatype)
        difference = region(top, cell, info, store) ^ region(partition, tops[0], info, store)
        if not difference.is_empty():
            box = difference.bbox().to_dtype(top.dbu)
            print(f"compare_partition_gds: FAIL {name} in {top_path} differs from {path} on layer "
                  f"{layer}/{datatype}, {difference.count()} polygons within "
                  f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
            return False
        if labels(top, cell, info) != labels(partition, tops[0], info):
            print(f"compare_partition_gds: FAIL {name} in {top_path} differs from {path} "
                  f"in the labels on layer {layer}/{datatype}")
            return False
    print(f"compare_partition_gds: {name} in {top_path} equals {path} on {len(layers)} layers")
    return True


def main():
    if len(sys.argv) < 3 or any("=" not in pair for pair in sys.argv[2:]):
        print("usage: compare_partition_gds.py TOP_GDS CELL=PARTITION_GDS ...", file=sys.stderr)
        sys.exit(2)
    top_path = sys.argv[1]
    top = read(top_path)
    equal = True
    for pair in sys.argv[2:]:
        name, path = pair.split("=", 1)
        equal = compare(top, top_path, name, path) and equal
    sys.exit(0 if equal else 1)


if __name__ == "__main__":
    main()
