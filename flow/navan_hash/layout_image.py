#!/usr/bin/env python3
"""Small PNG of a routed layout from its GDS, in the platform's layer colours."""

import argparse
import pathlib

import klayout.db
import klayout.lay

# Shown layers by GDS number: M2 to M7, which carry the top's signals, and
# the outlines. The cell layers below and the M8 and M9 mesh above would
# cover the rest, and so would the tiles' own wiring.
SHOWN = {20, 30, 40, 50, 60, 70, 100, 235}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("layers", type=pathlib.Path, help="KLayout layer properties (.lyp)")
    parser.add_argument("image", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    args = parser.parse_args()

    view = klayout.lay.LayoutView()
    view.load_layout(str(args.gds), True)
    view.load_layer_props(str(args.layers))
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        properties.visible = properties.source_layer in SHOWN and properties.source_datatype == 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    # The top's own wiring, with the tiles and cells drawn as outlines
    view.max_hier_levels = 1
    view.zoom_fit()

    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(str(args.image), args.width, height)
    size = args.image.stat().st_size
    if size > 200_000:
        raise SystemExit(f"{args.image} is {size} bytes, over 200 kB")


if __name__ == "__main__":
    main()
