#!/usr/bin/env python3
"""PNG of a clock tree from the edge list of flow/scripts/clock_tree_edges.tcl."""
import sys

import klayout.db as db
import klayout.lay as lay

# Depth bands: trunk and upper levels dark, leaves light
COLORS = [0x202020, 0xB02020, 0xD06000, 0xC0A000, 0x40A040, 0x2080C0, 0x8040C0]


def main():
    edges_file, png_file = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tree")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    levels = {}
    with open(edges_file) as edges:
        for line in edges:
            fields = line.split()
            if fields[0] in ("core", "macro"):
                box = db.DBox(*map(float, fields[1:5]))
                top.shapes(outline if fields[0] == "core" else macros).insert(box)
                continue
            depth = int(fields[0])
            x0, y0, x1, y1 = map(float, fields[1:5])
            band = min(depth // 2, len(COLORS) - 1)
            layer = levels.setdefault(band, layout.layer(10 + band, 0))
            # Manhattan wire from driver to load, horizontal first
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], 1.5)
            top.shapes(layer).insert(path)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    styles = {(1, 0): 0x000000, (2, 0): 0x9090A0}
    styles.update({(10 + band, 0): COLORS[band] for band in levels})
    iterator = view.begin_layers()
    while not iterator.at_end():
        iterator.next()
    for key, color in styles.items():
        properties = lay.LayerProperties()
        properties.source = f"{key[0]}/{key[1]}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if key == (2, 0) else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(png_file, 1200, 820)


if __name__ == "__main__":
    main()
