"""Draws a GDS with the kit's layer colours into a PNG."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--hide", action="append", default=[], help="layer/datatype to leave out")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # HIDDEN LAYERS
    hidden = set(args.hide)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if f"{node.source_layer}/{node.source_datatype}" in hidden:
            node.visible = False
        iterator.next()

    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
