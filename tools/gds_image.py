"""Picture of a GDS file, every level of the hierarchy drawn, for the run records.

Usage: gds_image.py GDS PNG [WIDTH HEIGHT]

Draws the top cell with all child cells expanded, using KLayout's default
layer colours, on a white background. Used for the top's picture with its
four partitions merged in (README, runs/).
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    height = int(sys.argv[4]) if len(sys.argv) > 4 else 930
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"wrote {png} ({width} x {height}) from {gds}")


if __name__ == "__main__":
    main()
