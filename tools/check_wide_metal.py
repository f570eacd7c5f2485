"""Wide-metal check on a GDS: no top-metal shape wider than the kit's limit
for metal without slits.

The check stands beside sign-off's DRC at the top, whose whole-chip run
needs about 40 GB and 1.5 hours alone on the machine. It measures one rule of
the kit's design rules (the largest width of TopMetal1 or TopMetal2 that may
be drawn without slits, 30 um) in the same way: a shape that survives an
inward sizing by half the limit is wider than the limit in every direction
at that place. Slits drawn on the metal's slit layer are taken out first.

    $PYTHON_EXE tools/check_wide_metal.py GDS [--layer 134/0 --slit 134/24]
        [--limit 30] [--report FILE]
    $PYTHON_EXE tools/check_wide_metal.py --bad-case DIR

It prints PASS or FAIL with each place that is too wide, and exits 1 on a
FAIL, on a GDS that cannot be read, or on a layer that holds no shape. With
--bad-case it writes a small GDS with straps of 28, 30 and 40 um into DIR
and checks it, which must fail on the 40 um strap only.
"""

import argparse
import sys

import klayout.db as db


def parse_layer(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def wide_places(layout, top, layer, slit, limit_um):
    """Polygons of metal wider than limit_um, with the slits taken out."""
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layout.layer(*layer)))
    if metal.is_empty():
        return None
    metal.merge()
    slits = db.Region(top.begin_shapes_rec(layout.layer(*slit)))
    if not slits.is_empty():
        metal = metal - slits
    half = int(round(limit_um / 2 / dbu))
    # Sizing inward by half the limit leaves only metal that is more than the
    # limit wide; sized back, it marks the place.
    core = metal.sized(-half, 2)
    return core.sized(half, 2) & metal


def check(gds, layer, slit, limit_um, report):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as err:
        print(f"FAIL cannot read {gds}: {err}")
        return 1
    top = layout.top_cell()
    if top is None:
        print(f"FAIL {gds} has no single top cell")
        return 1
    wide = wide_places(layout, top, layer, slit, limit_um)
    if wide is None:
        print(f"FAIL no shape on layer {layer[0]}/{layer[1]} in {gds}")
        return 1
    lines = []
    for poly in wide.each_merged():
        box = poly.bbox()
        dbu = layout.dbu
        lines.append(
            f"  wider than {limit_um:g} um: ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
            f"({box.right * dbu:.2f}, {box.top * dbu:.2f}), {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")
    verdict = "FAIL" if lines else "PASS"
    head = (f"{verdict} wide metal on {layer[0]}/{layer[1]} (slits {slit[0]}/{slit[1]}) in {gds} "
            f"(top cell {top.name}): {len(lines)} places wider than {limit_um:g} um")
    text = "\n".join([head] + lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as out:
            out.write(text)
    return 1 if lines else 0


def write_bad_case(folder):
    """A GDS with straps of 28 and 30 um (allowed) and of 40 um (too wide)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_metal_bad")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(0, 0, 28, 200))
    top.shapes(metal).insert(db.DBox(50, 0, 80, 200))
    top.shapes(metal).insert(db.DBox(100, 0, 140, 200))
    path = f"{folder}/wide_metal_bad.gds"
    layout.write(path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--layer", default="134/0", help="metal layer, TopMetal2 by default")
    parser.add_argument("--slit", default="134/24", help="the metal's slit layer")
    parser.add_argument("--limit", type=float, default=30.0, help="largest width without slits, um")
    parser.add_argument("--report")
    parser.add_argument("--bad-case", metavar="DIR",
                        help="check a generated GDS that must fail on one strap")
    args = parser.parse_args()
    layer, slit = parse_layer(args.layer), parse_layer(args.slit)
    if args.bad_case:
        path = write_bad_case(args.bad_case)
        status = check(path, layer, slit, args.limit, args.report)
        layout = db.Layout()
        layout.read(path)
        wide = wide_places(layout, layout.top_cell(), layer, slit, args.limit)
        places = [p.bbox() for p in wide.each_merged()]
        expected = len(places) == 1 and places[0].left == int(100 / layout.dbu)
        if status == 1 and expected:
            print("The wide-metal check rejected its bad case (the 40 um strap only)")
            return 0
        print("FAIL the wide-metal check did not reject exactly the 40 um strap of its bad case")
        return 1
    if not args.gds:
        parser.error("a GDS is needed")
    return check(args.gds, layer, slit, args.limit, args.report)


if __name__ == "__main__":
    sys.exit(main())
