import sys

import klayout.db as db

# GDS layers of the kit: TopMetal1 126, TopVia2 133, TopMetal2 134
TOP_METAL1 = 126
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def shape_count(layout, top, layer_index):
    count = 0
    iterator = top.begin_shapes_rec(layer_index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def main():
    path = sys.argv[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL  topmetal2: {path} could not be read ({error})")
        return 1
    tops = layout.top_cells()
    if not tops:
        print(f"FAIL  topmetal2: {path} has no top cell")
        return 1

    top_metal1 = 0
    found = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for top in tops:
            if info.layer == TOP_METAL1:
                top_metal1 += shape_count(layout, top, layer_index)
            if info.layer in CHIP_LAYERS:
                name = f"{CHIP_LAYERS[info.layer]} {info.layer}/{info.datatype}"
                found[name] = found.get(name, 0) + shape_count(layout, top, layer_index)

    names = ", ".join(top.name for top in tops)
    print(f"      {path}: top cells {names}, {top_metal1} TopMetal1 shapes")
    # A layout without the grid's TopMetal1 straps was not read as the kit's.
    if top_metal1 == 0:
        print("FAIL  topmetal2/read: no TopMetal1 shape, so the layers are not the kit's")
        return 1
    shapes = sum(found.values())
    for name, count in sorted(found.items()):
        print(f"      {name}: {count} shapes")
    if shapes:
        print(f"FAIL  topmetal2: {shapes} shapes on the chip's layers")
        return 1
    print("pass  topmetal2: no shape on TopMetal2 or TopVia2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
