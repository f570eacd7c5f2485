#!/usr/bin/env python3
"""Manifest of the hand-off folder, written once every view is in place and traced to its source."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path, root):
    """A path as the project names it, from its root and through the build link."""
    path = os.path.relpath(os.path.abspath(path), root)
    return path if not path.startswith("..") else os.path.abspath(path)


def commit(root):
    def git(*arguments):
        return subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True).stdout
    head = git("rev-parse", "--short", "HEAD").strip() or "unknown"
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    return head, changed


def extraction_run(odb, run, root):
    """The sign-off run's report, and whether it read this database."""
    report_path = pathlib.Path(run) / "report.json"
    if not report_path.is_file():
        return None, f"{relative(run, root)} holds no report.json, so its extraction cannot be traced"
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    name = relative(odb, root)
    recorded = inputs.get(name)
    if recorded is None:
        return report, f"{relative(run, root)} did not read {name}"
    if recorded != sha256(odb):
        return report, f"{relative(run, root)} read another version of {name}"
    return report, None


def clock_insertion(path):
    """Clock tree path arcs of a Liberty view: {pin: (min, max)} in ns."""
    found = {}
    pin = None
    kind = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*values\s*\(\s*"([-0-9.e, ]+)"', line)
        if match and kind is not None and pin is not None:
            values = [float(value) for value in match.group(1).split(",")]
            low, high = found.get(pin, (float("inf"), float("-inf")))
            found[pin] = (min(low, *values), max(high, *values))
            continue
        if re.match(r"\s*timing\s*\(", line):
            kind = None
    return found


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--entry", action="append", default=[], help="FILE:SOURCE[,SOURCE]")
    parser.add_argument("--extraction", nargs=2, action="append", default=[], metavar=("ODB", "RUN"))
    parser.add_argument("--not-older", nargs=2, action="append", default=[], metavar=("VIEW", "ODB"))
    parser.add_argument("--latency", nargs=3, action="append", default=[],
                        metavar=("CORNER", "TOP_LATENCY", "PARTITION_VIEW"),
                        help="the top's register latency at a corner, and the partition's view there")
    parser.add_argument("--chains", help="summary of the chains at the top's ports")
    parser.add_argument("--output", required=True)
    options = parser.parse_args(arguments)
    root = os.path.abspath(options.root)
    handoff = pathlib.Path(options.handoff)
    problems = []

    # Every view present and not empty
    rows = []
    for entry in options.entry:
        name, _, sources = entry.partition(":")
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{name} is missing or empty")
            continue
        rows.append((name, path.stat().st_size, sha256(path),
                     ", ".join(relative(source, root) for source in sources.split(","))))

    # Extraction of the final databases
    runs = []
    databases = []
    for odb, run in options.extraction:
        if not pathlib.Path(odb).is_file():
            problems.append(f"{relative(odb, root)} is missing")
            continue
        databases.append((relative(odb, root), sha256(odb)))
        report, problem = extraction_run(odb, run, root)
        if problem:
            problems.append(problem)
        if report is not None:
            runs.append((relative(run, root), report))

    # Views written from the final databases
    for view, odb in options.not_older:
        view_path = pathlib.Path(view)
        if view_path.is_file() and pathlib.Path(odb).is_file() \
           and view_path.stat().st_mtime < pathlib.Path(odb).stat().st_mtime:
            problems.append(f"{relative(view, root)} is older than {relative(odb, root)}")

    for problem in problems:
        print(f"FAIL handoff: {problem}")
    if problems:
        return 1

    head, changed = commit(root)
    lines = ["Hand-off of bodrog-rake", "=======================", ""]
    lines.append(f"Written at commit {head}" + (f", with local changes to {', '.join(changed)}." if changed else "."))
    lines += ["", "Databases (SHA-256)", ""]
    lines += [f"  {name}  {digest}" for name, digest in databases]
    lines += ["", "Sign-off runs whose extraction is handed off. Each read the database above.", ""]
    for run, report in runs:
        figures = report.get("figures", {})
        slack = ""
        if "setup_slack_ns" in figures and "hold_slack_ns" in figures:
            slack = f", setup {figures['setup_slack_ns']:+.3f} ns, hold {figures['hold_slack_ns']:+.3f} ns"
        lines.append(f"  {run}: {report.get('name')}, signoff {report.get('version')}, "
                     f"verdict {report.get('verdict')}{slack}")

    lines += ["", "Files", ""]
    width = max(len(name) for name, *_ in rows)
    lines.append(f"  {'file':{width}}  {'bytes':>11}  sha256 (first 16)  from")
    for name, size, digest, sources in rows:
        lines.append(f"  {name:{width}}  {size:>11}  {digest[:16]}  {sources}")

    if options.chains:
        lines += ["", "Scan chains at the top's ports (full order in rake_top/scan/rake_top.chains)", ""]
        table = [line.split("\t") for line in pathlib.Path(options.chains).read_text().splitlines()]
        header, body = table[0], table[1:]
        column = {name: index for index, name in enumerate(header)}
        for level in ("rake_partition", "rake_top"):
            lengths = [int(row[column["registers"]]) for row in body if row[column["level"]] == level]
            lockups = sum(int(row[column["lockups"]]) for row in body if row[column["level"]] == level)
            if lengths:
                lines.append(f"  {level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
                             f"{lockups} lockup latch{'es' if lockups != 1 else ''}")

    if options.latency:
        lines += ["", "Clock latency on sign-off's extraction in ns: the top's registers (least to greatest, with",
                  "the mean), the partitions' clock pins, and a partition's registers from its own pin (the",
                  "clock tree arcs of its views)", ""]
        for corner, top_file, partition_view in options.latency:
            clocks = []
            pins = []
            for line in pathlib.Path(top_file).read_text().splitlines():
                fields = line.split()
                if len(fields) == 5:
                    clock, low, high, mean, count = fields
                    clocks.append(f"{clock} {float(low):.3f} to {float(high):.3f} "
                                  f"({float(mean):.3f}, {count} registers)")
                else:
                    pins.append((float(fields[1]), float(fields[2])))
            arcs = clock_insertion(partition_view)
            lines.append(f"  {corner}: {'; '.join(clocks)}")
            indent = " " * (len(corner) + 4)
            if pins:
                lines.append(f"{indent}partitions' clk_core pins {min(low for low, _ in pins):.3f} to "
                             f"{max(high for _, high in pins):.3f}")
            for low, high in arcs.values():
                lines.append(f"{indent}inside a partition, from its clk_core pin, {low:.3f} to {high:.3f}")

    lines += ["", "Estimates", "",
              "  No figure here rests on a typical-only or stand-in SRAM model. The partition's views",
              "  and sign-off's extraction read the kit's SRAM views at each corner; the fast one is",
              "  characterised at -55 C, against -40 C for the standard cells. The top's views time",
              "  the partitions through the partition's Liberty views, not through its netlist.", ""]
    pathlib.Path(options.output).write_text("\n".join(lines))
    print(f"handoff: {len(rows)} files listed in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
