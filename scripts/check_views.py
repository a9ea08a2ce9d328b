import sys

import klayout.db as db

# GDS layers of the kit; pins are drawn on datatype 2 and labelled on 25
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 133: "TopVia2",
          134: "TopMetal2"}
PIN = 2
LABEL = 25


def main():
    path, report_path = sys.argv[1:3]
    layout = db.Layout()
    layout.read(path)
    lines = [f"top {top.name}" for top in layout.top_cells()]
    top = layout.top_cells()[0]
    box = top.bbox().to_dtype(layout.dbu)
    lines.append(f"bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # chip layers, anywhere in the hierarchy
    for number in (133, 134):
        shapes = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
        lines.append(f"layer {LAYERS[number]} {shapes}")

    # each label of the top cell with the pin shape under it
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL or info.layer not in LAYERS:
            continue
        pins = layout.find_layer(info.layer, PIN)
        for label in top.shapes(index).each(db.Shapes.STexts):
            point = label.text_pos
            found = []
            if pins is not None:
                for shape in top.shapes(pins).each_touching(db.Box(point, point)):
                    found.append(shape.bbox().to_dtype(layout.dbu))
            if len(found) != 1:
                lines.append(f"label {label.text_string} {LAYERS[info.layer]} on {len(found)} pin shapes")
                continue
            pin = found[0]
            lines.append(f"pin {label.text_string} {LAYERS[info.layer]} "
                         f"{pin.left:.3f} {pin.bottom:.3f} {pin.right:.3f} {pin.top:.3f}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
