#!/usr/bin/env python3
"""Scan chain views of both levels from the traces of flow/scripts/scan_order.tcl."""

import argparse
import pathlib
import re
import sys


class TraceError(Exception):
    pass


def read_trace(path):
    """Die box, hardened blocks and chain segments of one level's trace."""
    trace = {"die": None, "blocks": {}, "segments": {}}
    segment = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "die":
            trace["die"] = [float(value) for value in fields[1:5]]
        elif kind == "block":
            name, master, orient = fields[1:4]
            trace["blocks"][name] = {"master": master, "orient": orient,
                                     "box": [float(value) for value in fields[4:8]]}
        elif kind == "chain":
            start, end, registers, lockups, parity = fields[1:6]
            segment = {"start": start, "end": end, "registers": int(registers),
                       "lockups": int(lockups), "parity": int(parity), "cells": []}
            trace["segments"][start] = segment
        elif kind == "cell" and segment is not None:
            _, _, name, master, role, tree, edge, x, y, parity = fields
            segment["cells"].append({"name": name, "master": master, "role": role, "tree": tree,
                                     "edge": edge, "x": float(x), "y": float(y), "parity": int(parity)})
        else:
            raise TraceError(f"{path}:{number}: unexpected line")
    return trace


def place(block, die, x, y):
    """A block's own coordinates at its place in the level above."""
    x = x - die[0]
    y = y - die[1]
    left, bottom, right, top = block["box"]
    orient = block["orient"]
    if orient == "R0":
        return left + x, bottom + y
    if orient == "MX":
        return left + x, top - y
    if orient == "MY":
        return right - x, bottom + y
    if orient == "R180":
        return right - x, top - y
    raise TraceError(f"orientation {orient} of a hardened block is not handled")


def bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def level_chains(trace, inner=None):
    """Whole chains from each scan input to a scan output, through hardened blocks."""
    chains = []
    for start in sorted(trace["segments"], key=bit):
        if not start.startswith("scan_in["):
            continue
        chain = {"in": start, "out": None, "cells": [], "instance": None, "inner": None}
        segment = trace["segments"][start]
        parity = 0
        while True:
            chain["cells"] += [dict(cell, parity=cell["parity"] ^ parity) for cell in segment["cells"]]
            parity ^= segment["parity"]
            end = segment["end"]
            if end.startswith("scan_out["):
                chain["out"] = end
                break
            instance, pin = end.split("/", 1)
            if inner is None or instance not in trace["blocks"]:
                raise TraceError(f"chain from {start} enters {end}, whose trace was not given")
            inner_segment = inner["segments"].get(pin)
            if inner_segment is None or not inner_segment["end"].startswith("scan_out["):
                raise TraceError(f"chain from {start} enters {end}, which starts no chain of the block")
            block = trace["blocks"][instance]
            for cell in inner_segment["cells"]:
                x, y = place(block, inner["die"], cell["x"], cell["y"])
                chain["cells"].append(dict(cell, name=f"{instance}/{cell['name']}", x=x, y=y,
                                           parity=cell["parity"] ^ parity))
            parity ^= inner_segment["parity"]
            chain["instance"] = instance
            chain["inner"] = f"{pin} to {inner_segment['end']}"
            onward = f"{instance}/{inner_segment['end']}"
            if onward not in trace["segments"]:
                raise TraceError(f"chain from {start} leaves {onward}, which has no trace")
            segment = trace["segments"][onward]
        chain["parity"] = parity
        chains.append(chain)
    return chains


def trees_and_lockups(chain):
    """Clock trees in chain order, and each lockup latch with its neighbours."""
    trees = []
    lockups = []
    cells = chain["cells"]
    for index, cell in enumerate(cells):
        tree = f"{cell['tree']}" + (" (falling)" if cell["edge"] == "fall" else "")
        if cell["role"] == "register" and (not trees or trees[-1] != tree):
            trees.append(tree)
        if cell["role"] == "lockup":
            before = cells[index - 1]["name"] if index > 0 else chain["in"]
            after = cells[index + 1]["name"] if index + 1 < len(cells) else chain["out"]
            lockups.append({"position": index + 1, "name": cell["name"], "before": before, "after": after})
    return trees, lockups


def netlist_name(name):
    """A database name as the netlist spells it, one escaped identifier without backslashes."""
    return name.replace("\\", "")


def write_chains(path, level, source, chains):
    with open(path, "w") as handle:
        handle.write(f"# Scan chains of {level}, traced in {source}\n")
        handle.write("# Each chain runs from its scan_in to its scan_out. Position 1 is next to scan_in.\n")
        handle.write("# Columns: position, instance, cell, role, clock tree, active edge, x and y of the\n")
        handle.write("# cell's centre in um, and 1 where the data at the cell's input is inverted.\n")
        handle.write("# Names are as in the netlist, each one escaped identifier.\n")
        for number, chain in enumerate(chains):
            registers = sum(1 for cell in chain["cells"] if cell["role"] == "register")
            lockups = len(chain["cells"]) - registers
            handle.write(f"\nchain {number} {chain['in']} {chain['out']} registers {registers} "
                         f"lockups {lockups} inversion {chain['parity']}\n")
            for position, cell in enumerate(chain["cells"], 1):
                handle.write(f"{position} {netlist_name(cell['name'])} {cell['master']} {cell['role']} {cell['tree']} "
                             f"{cell['edge']} {cell['x']:.3f} {cell['y']:.3f} {cell['parity']}\n")


def write_summary(path, level, chains):
    with open(path, "w") as handle:
        handle.write("chain\tscan_in\tscan_out\tlevel\tinstance\tregisters\tlockups\tinversion\ttrees\t"
                     "lockup_positions\tfirst\tlast\n")
        for number, chain in enumerate(chains):
            trees, lockups = trees_and_lockups(chain)
            registers = sum(1 for cell in chain["cells"] if cell["role"] == "register")
            places = "; ".join(f"{item['position']} {netlist_name(item['name'])} between "
                               f"{netlist_name(item['before'])} and {netlist_name(item['after'])}"
                               for item in lockups) or "-"
            owner = "rake_partition" if chain["instance"] else level
            handle.write(f"{number}\t{chain['in']}\t{chain['out']}\t{owner}\t{chain['instance'] or '-'}\t"
                         f"{registers}\t{len(lockups)}\t{chain['parity']}\t{' to '.join(trees)}\t{places}\t"
                         f"{netlist_name(chain['cells'][0]['name'])}\t"
                         f"{netlist_name(chain['cells'][-1]['name'])}\n")


def lengths_line(chains, label):
    lengths = [sum(1 for cell in chain["cells"] if cell["role"] == "register") for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
    return f"{label}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers ({spread:.2f}% apart)"


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="trace of rake_partition")
    parser.add_argument("--top", required=True, help="trace of rake_top")
    parser.add_argument("--partition-source", default="the partition's final database")
    parser.add_argument("--top-source", default="the top's final database")
    parser.add_argument("--partition-out", required=True, help="folder of the partition's scan view")
    parser.add_argument("--top-out", required=True, help="folder of the top's scan view")
    parser.add_argument("--chains", type=int, default=30, help="chains expected at the top's ports")
    options = parser.parse_args(arguments)

    try:
        partition = read_trace(options.partition)
        top = read_trace(options.top)
        partition_chains = level_chains(partition)
        top_chains = level_chains(top, partition)
    except (OSError, TraceError) as error:
        print(f"FAIL scan_order: {error}")
        return 1

    problems = []
    if len(top_chains) != options.chains:
        problems.append(f"{len(top_chains)} chains at the top's ports, {options.chains} expected")
    ends = [chain["out"] for chain in top_chains]
    if len(set(ends)) != len(ends):
        problems.append("two chains end at one scan_out")
    for chain in partition_chains + top_chains:
        if not chain["cells"]:
            problems.append(f"chain from {chain['in']} holds no register")

    for folder in (options.partition_out, options.top_out):
        pathlib.Path(folder).mkdir(parents=True, exist_ok=True)
    partition_out = pathlib.Path(options.partition_out)
    top_out = pathlib.Path(options.top_out)
    write_chains(partition_out / "rake_partition.chains", "rake_partition", options.partition_source,
                 partition_chains)
    write_summary(partition_out / "rake_partition.chains.tsv", "rake_partition", partition_chains)
    write_chains(top_out / "rake_top.chains", "rake_top with its four partitions",
                 f"{options.top_source} and {options.partition_source}", top_chains)
    write_summary(top_out / "rake_top.chains.tsv", "rake_top", top_chains)

    own = [chain for chain in top_chains if chain["instance"] is None]
    for chains, label in ((partition_chains, "rake_partition"), (own, "rake_top")):
        if chains:
            print(lengths_line(chains, label))
    print(f"{len(top_chains)} chains at the top's ports, "
          f"{sum(len(chain['cells']) for chain in top_chains)} cells")
    for problem in problems:
        print(f"FAIL scan_order: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
