"""Close-up picture of a window of a GDS: the lower metal layers (M1 to M3), and boxes marked in red

Usage: picture_window.py GDS PNG X0 Y0 X1 Y1 [BOX ...]   (window in um; each BOX is X0,Y0,X1,Y1 in um)
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour: M1, M2, M3 and the vias between them
LAYERS = [((19, 0), 0x9090ff), ((20, 0), 0x40c040), ((30, 0), 0xe0a000), ((21, 0), 0x000000), ((25, 0), 0x000000)]


def main():
    gds, png = sys.argv[1:3]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
    boxes = [db.DBox(*(float(value) for value in box.split(","))) for box in sys.argv[7:]]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for (layer, datatype), colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 5
        view.insert_layer(view.end_layers(), props)

    # Marked boxes on a layer of their own
    marker = layout.layer(db.LayerInfo(10000, 0))
    for box in boxes:
        layout.top_cell().shapes(marker).insert(box)
    props = lay.LayerPropertiesNode()
    props.source = "10000/0@1"
    props.frame_color = 0xff0000
    props.dither_pattern = 1
    props.width = 3
    view.insert_layer(view.end_layers(), props)

    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(png, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
    print(f"picture_window: {png}, {len(boxes)} boxes marked")


if __name__ == "__main__":
    main()
