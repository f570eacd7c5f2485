#!/usr/bin/env python3
"""Small PNG of a placed DEF: macros, cells and the supply straps."""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:]
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()

    # Cell outlines, placement keep-outs and the TopMetal1 straps only
    colors = {(200, 0): 0x3050B0, (20, 0): 0xE0A000, (17, 0): 0xC03030}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in colors
        if key in colors:
            properties.fill_color = colors[key]
            properties.frame_color = colors[key]
            properties.dither_pattern = 0 if key == (17, 0) else 2
        view.set_layer_properties(iterator, properties)
        iterator.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(png_file, 900, 600)


if __name__ == "__main__":
    main()
