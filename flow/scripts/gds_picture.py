"""Layout picture of the final GDS."""

import sys

import klayout.db as db
import klayout.lay as lay


def main(gds_path, png_path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.max_hier()

    # Signal routing layers M2 to M7 and the outline only, so that the
    # wiring and the macros read at this size
    layout = view.cellview(0).layout()
    shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        properties.visible = info is not None and (info.layer, info.datatype) in shown
        view.set_layer_properties(node, properties)
        node.next()

    view.zoom_fit()
    view.save_image(png_path, 1600, 420)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
