"""Antenna check on a GDS with the kit's antenna deck, in its strict form.

The kit's antenna deck marks a net as protected when any diffusion joins it
through the whole stack, so a driver that only a higher metal reaches
protects the gate against the lower metals too. Sign-off's antenna check
reads the technology LEF's rules on the database, where a hardened block or a
macro shows only the antenna areas that its LEF states. This check runs the
kit's deck on the GDS, macros and partitions included, with three changes
made to a copy written into the work folder at run time:

- no net counts as protected as a whole;
- at each layer, the metal or via area of that layer counts unless a
  diffusion (a driver or a diode) larger than 0.16 um2 joins the gate through
  the layers up to it;
- the deck's script folder is the kit's, so that it finds its rule values.

Each substitution must match the kit's deck exactly once, or the check fails.
The limit is the technology LEF's cumulative area ratio, 200 on every metal
and 20 on every via. The deck measures drawn areas, and the kit's note on
this check lets a metal ratio of up to 220 stand; every gate over 200 is
listed, and the check fails on a metal ratio over 220 or a via ratio over 20.

    $PYTHON_EXE tools/check_antenna_strict.py --gds GDS --top CELL --work DIR
        [--threads 4] [--locate ODB [--block ODB]] [--lyrdb FILE]
    $PYTHON_EXE tools/check_antenna_strict.py --bad-case DIR

--lyrdb judges a report that an earlier run wrote, without running the deck.
--locate names, for each failing net, the cell whose gate is marked and its
nearest input pin, from the level's database; --block gives the database of
the hardened block that the level places, for gates inside it. With
--bad-case it writes three small layouts into DIR: an inverter whose input
has 300 um of Metal1, the same with a diode on the wire, and the same with a
driver that joins the wire only through Metal2. The first and third must
fail on Metal1 and the second pass, and the kit's deck as it stands must pass
the third.

It prints PASS or FAIL and exits 1 on a FAIL, on a deck that cannot be
written, a run that does not finish, or a report that cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METAL_LIMIT = 200.0
METAL_STAND = 220.0
VIA_LIMIT = 20.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Cumulative figure that each category reads, as the deck names them
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
SUBSTITUTIONS = [
    # No net is protected as a whole
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's ratio sees the diffusion that joins the gate up to that layer
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]
SCRIPT_DIR_LINE = re.compile(r"^ *script_dir = .*$", re.M)


def write_deck(pdk_root, path):
    """The strict copy of the kit's deck; None if a substitution misses."""
    source = os.path.join(pdk_root, DECK_DIR, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            print(f"FAIL antenna_strict: '{old}' occurs {text.count(old)} times in {source}, not once")
            return None
        text = text.replace(old, new)
    if len(SCRIPT_DIR_LINE.findall(text)) != 1:
        print(f"FAIL antenna_strict: no single script_dir line in {source}")
        return None
    folder = os.path.join(pdk_root, DECK_DIR)
    text = SCRIPT_DIR_LINE.sub(f"script_dir = '{folder}'", text)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(deck, gds, top, lyrdb, threads, log):
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={lyrdb}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"FAIL antenna_strict: the deck stopped with status {status} (log {log})")
        return False
    with open(log) as handle:
        text = handle.read()
    # The deck's last rule is Ant.i; its log line shows that every rule ran
    if "Executing rule Ant.i" not in text or not os.path.exists(lyrdb):
        print(f"FAIL antenna_strict: the deck did not reach its last rule (log {log})")
        return False
    return True


def read_report(lyrdb):
    """Marked gates: a list of dicts with category, layer, polygon and figures."""
    tree = ET.parse(lyrdb)
    root = tree.getroot()
    categories = {cat.findtext("name") for cat in root.iter("category") if cat.findtext("name")}
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        polygon = None
        figures = {}
        for text in values:
            if text.startswith("polygon:") or text.startswith("box:"):
                polygon = text
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                figures[match.group(1)] = float(match.group(2))
        items.append({"category": category, "cell": cell, "polygon": polygon, "figures": figures})
    return categories, items


def centre(polygon):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", polygon.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def judge(items):
    """Nets over the limit: one entry for each set of gates with equal figures,
    at the lowest layer whose cumulative ratio is over the limit. The deck
    evaluates each net once, so the gates of one net carry equal figures."""
    groups = {}
    unread = []
    for item in items:
        category = item["category"]
        match = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if not match:
            if category.startswith("Ant."):
                # Gate poly, contact, diode size and well rules
                unread.append(item)
            continue
        layer = match.group(2)
        if layer not in CUMULATIVE or item["polygon"] is None:
            unread.append(item)
            continue
        figures = item["figures"]
        key = (item["cell"],) + tuple(sorted((name, round(value, 6)) for name, value in figures.items()
                                             if not name.startswith("sum_")))
        group = groups.setdefault(key, {"cell": item["cell"], "gates": set(), "layers": {}})
        group["gates"].add(item["polygon"])
        cumulative = figures.get(CUMULATIVE[layer])
        if cumulative is None:
            unread.append(item)
            continue
        group["layers"][layer] = cumulative
    nets = []
    for group in groups.values():
        order = [layer for layer in METALS + VIAS if layer in group["layers"]]
        metals = [layer for layer in order if layer in METALS]
        vias = [layer for layer in order if layer in VIAS]
        gate = sorted(group["gates"])[0]
        for kind, layers, limit in (("metal", metals, METAL_LIMIT), ("via", vias, VIA_LIMIT)):
            if layers:
                first = layers[0]
                worst = max(group["layers"][layer] for layer in layers)
                nets.append({"kind": kind, "cell": group["cell"], "layer": first, "ratio": group["layers"][first],
                             "worst": worst, "limit": limit, "gates": len(group["gates"]),
                             "at": centre(gate)})
    return nets, unread


def locate(nets, odb, block_odb, top, work):
    """Cell, pin and net of each failing gate, from the level's database. The
    deck reports a net that lies wholly inside a placed block in that block's
    own frame, under the block's cell name."""
    if not nets:
        return
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_locate.tcl")
    points = os.path.join(work, "antenna_points.txt")

    def run(database, entries, tag):
        if not entries:
            return {}
        with open(points, "w") as handle:
            for index, (x, y) in entries:
                handle.write(f"{index} {x:.4f} {y:.4f}\n")
        log = os.path.join(work, f"antenna_locate_{tag}.log")
        env = dict(os.environ, ANT_ODB=database, ANT_POINTS=points)
        with open(log, "w") as handle:
            subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                           stdout=handle, stderr=subprocess.STDOUT, env=env)
        found = {}
        with open(log) as handle:
            for line in handle:
                if line.startswith("LOCATE "):
                    fields = line.split()
                    found[int(fields[1])] = fields[2:]
        return found

    level = [(i, net["at"]) for i, net in enumerate(nets) if net["cell"] == top]
    inner = [(i, net["at"]) for i, net in enumerate(nets) if net["cell"] != top]
    for index, fields in run(odb, level, "level").items():
        nets[index]["where"] = fields
        if fields[0] == "BLOCK":
            inner.append((index, (float(fields[2]), float(fields[3]))))
    for index, _ in inner:
        if nets[index]["cell"] != top:
            nets[index]["where"] = ["BLOCK", nets[index]["cell"]]
    if not block_odb:
        inner = []
    if inner:
        found = run(block_odb, inner, "block")
        for index, fields in found.items():
            nets[index]["inside"] = fields


def describe(net):
    where = net.get("where")
    text = ""
    if where and where[0] == "CELL":
        # CELL instance master pin net
        text = f" {where[1]}/{where[3]} (net {where[4]})"
    elif where and where[0] == "BLOCK":
        inside = net.get("inside")
        if inside and inside[0] == "CELL":
            pin = inside[3]
            port = inside[5] if len(inside) > 5 else "-"
            if port != "-":
                text = f" {where[1]}/{port} (inside: {inside[1]}/{pin}, net {inside[4]})"
            else:
                text = f" inside {where[1]}: {inside[1]}/{pin} (net {inside[4]})"
        else:
            text = f" inside {where[1]}"
    elif where:
        text = " " + " ".join(where)
    return text


def check(args):
    os.makedirs(args.work, exist_ok=True)
    lyrdb = args.lyrdb or os.path.join(args.work, "antenna.lyrdb")
    if not args.lyrdb:
        if not os.path.exists(args.gds):
            print(f"FAIL antenna_strict: no GDS {args.gds}")
            return 1
        deck = write_deck(os.environ.get("PDK_ROOT", "/opt/pdk"), os.path.join(args.work, "strict.drc"))
        if deck is None:
            return 1
        if not run_deck(deck, args.gds, args.top, lyrdb, args.threads,
                        os.path.join(args.work, "antenna.log")):
            return 1
    try:
        categories, items = read_report(lyrdb)
    except (ET.ParseError, OSError) as err:
        print(f"FAIL antenna_strict: cannot read {lyrdb}: {err}")
        return 1
    if not any(name.startswith("'Ant.b_") or name.startswith("Ant.b_") for name in categories):
        print(f"FAIL antenna_strict: {lyrdb} has no Ant.b categories, so the deck's rules did not run")
        return 1
    nets, unread = judge(items)
    if args.locate:
        locate(nets, args.locate, args.block, args.top, args.work)
    failing = 0
    lines = []
    for net in sorted(nets, key=lambda n: -n["ratio"]):
        over = net["ratio"] > (METAL_STAND if net["kind"] == "metal" else VIA_LIMIT)
        failing += over
        x, y = net["at"]
        lines.append(f"{'over' if over else 'stands'} {net['ratio']:.1f} on {net['layer']} against "
                     f"{net['limit']:.0f} (worst {net['worst']:.1f}, {net['gates']} gate shapes, "
                     f"at {x:.2f} {y:.2f}{'' if net['cell'] == args.top else ' in ' + net['cell']})"
                     f"{describe(net)}")
    for item in unread:
        lines.append(f"over {item['category']} at {item['polygon']}")
        failing += 1
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines:
        print("  " + line)
    listed = len(lines)
    if failing:
        print(f"FAIL antenna_strict: {failing} nets over the limit ({listed} over 200 on a metal "
              f"or 20 on a via, metal up to 220 standing)")
        return 1
    print(f"PASS antenna_strict: no net over 220 on a metal or 20 on a via ({listed} between 200 and 220)")
    return 0


def write_bad_case(folder):
    import klayout.db as db
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    paths = {}
    for name, diode in (("antenna_bad", False), ("antenna_good", True), ("antenna_upper", False)):
        layout = db.Layout()
        layout.read(library)
        top = layout.create_cell(name)
        top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
        # 300 um of Metal1 from the inverter's input pin (LEF: 0.31 1.52 0.625 1.85)
        top.shapes(layout.layer(8, 0)).insert(db.DBox(-300.0, 1.52, 0.625, 1.72))
        if diode:
            # The diode's pin (LEF: 0.38 1.13 0.63 2.68) lies on the wire 20 um away
            cell = layout.cell("sg13g2_antennanp").cell_index()
            top.insert(db.CellInstArray(cell, db.Trans(db.Point(int(round(-20.0 / layout.dbu)), 0))))
        if name == "antenna_upper":
            # A driver 30 um beyond the wire's end, whose output (LEF: 0.855 0.61
            # 1.085 3.175) joins the wire only through Metal2
            cell = layout.cell("sg13g2_inv_1").cell_index()
            top.insert(db.CellInstArray(cell, db.Trans(db.Point(int(round(-330.0 / layout.dbu)), 0))))
            via1, metal2 = layout.layer(19, 0), layout.layer(10, 0)
            top.shapes(via1).insert(db.DBox(-329.065, 1.525, -328.875, 1.715))
            top.shapes(via1).insert(db.DBox(-299.9, 1.525, -299.71, 1.715))
            top.shapes(metal2).insert(db.DBox(-329.12, 1.47, -299.65, 1.77))
        path = os.path.join(folder, f"{name}.gds")
        layout.write(path)
        paths[name] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lyrdb")
    parser.add_argument("--report")
    parser.add_argument("--locate")
    parser.add_argument("--block")
    parser.add_argument("--bad-case")
    args = parser.parse_args()
    if args.bad_case:
        os.makedirs(args.bad_case, exist_ok=True)
        paths = write_bad_case(args.bad_case)
        results = {}
        for name, path in paths.items():
            case = argparse.Namespace(gds=path, top=name, work=os.path.join(args.bad_case, name),
                                      threads=1, lyrdb=None, report=None, locate=None, block=None)
            print(f"{name}:")
            results[name] = check(case)
        # The kit's deck as it stands counts the driver that only Metal2 joins
        deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECK_DIR, "antenna.drc")
        work = os.path.join(args.bad_case, "antenna_upper_kit")
        os.makedirs(work, exist_ok=True)
        lyrdb = os.path.join(work, "antenna.lyrdb")
        kit_items = None
        if run_deck(deck, paths["antenna_upper"], "antenna_upper", lyrdb, 1, os.path.join(work, "antenna.log")):
            kit_items = [item for item in read_report(lyrdb)[1] if item["category"].startswith("Ant.b")]
            print(f"antenna_upper with the kit's deck: {len(kit_items)} Ant.b markers")
        if (results["antenna_bad"] == 1 and results["antenna_good"] == 0 and results["antenna_upper"] == 1
                and kit_items == []):
            print("The strict antenna check rejected its bad cases, passed the same wire with a diode, and "
                  "rejected the wire whose driver only Metal2 joins, which the kit's deck passes")
            return 0
        print("FAIL the strict antenna check did not reject only its bad case")
        return 1
    if not (args.work and (args.lyrdb or (args.gds and args.top))):
        parser.error("--work and either --lyrdb or --gds with --top are needed")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
