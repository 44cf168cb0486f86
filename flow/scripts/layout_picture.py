"""Floorplan picture of a placed or routed design, from a dump of its database (layout_dump.tcl)."""

import sys

import klayout.db as db
import klayout.lay as lay

# Layer, colour and stipple for each kind of box
STYLES = {
    "core": (1, 0x404040, 1),
    "tap": (2, 0x90b090, 0),
    "cell": (3, 0x3060c0, 0),
    "blockage": (4, 0xe0a000, 5),
    "macro": (5, 0x707070, 0),
    "pin": (6, 0xd02020, 0),
    "eco": (7, 0xff8000, 0),
}


def main(dump_path, png_path):
    # Read the dump into a layout
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pnm")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    labels = layout.layer(10, 0)
    with open(dump_path) as dump:
        for line in dump:
            words = line.split()
            kind, x0, y0, x1, y1 = words[0], *map(int, words[1:5])
            if kind == "die":
                continue
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
            if kind == "macro":
                parts = [part.removeprefix("u_") for part in words[5].split(".")]
                name = ".".join(parts[-3:-1])
                text = db.Text(name, db.Trans(db.Trans.R90, (x0 + x1) // 2, y0 + 2000))
                top.shapes(labels).insert(text)
    print(f"Read {dump_path}")

    # Draw the boxes in their styles
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "3")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, (number, colour, stipple) in STYLES.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = props.frame_color = colour
        props.dither_pattern = stipple
        props.width = 2 if kind in ("pin", "core") else 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = "10/0@1"
    props.frame_color = props.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2600, 700)
    print(f"Wrote {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
