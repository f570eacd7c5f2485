#!/usr/bin/env python3
"""Flat timing of rake_top with its four partitions, every mode, setup at slow and hold at both corners."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "check_flat_timing.tcl"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
OFFSET_LIMIT = 0.5
FIGURES = ("setup_wns", "setup_tns", "setup_failing_endpoints", "hold_wns", "hold_tns",
           "hold_failing_endpoints")


def run_session(arguments, mode, corner):
    work = pathlib.Path(arguments.work) / mode / corner
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "PDK_ROOT": environment.get("PDK_ROOT", "/opt/pdk"),
        "FLOW_HOME": environment.get("FLOW_HOME", "/opt/orfs/flow"),
        "FLAT_CORNER": corner,
        "FLAT_SDC": str(pathlib.Path(arguments.sdc_dir) / f"rake_top.{mode}.sdc"),
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_PARTITION_NETLIST": arguments.partition_netlist,
        "FLAT_PARASITICS": arguments.parasitics,
        "FLAT_TOP_SPEF": arguments.top_spef.format(corner=CORNERS[corner]),
        "FLAT_PARTITION_SPEF": arguments.partition_spef.format(corner=CORNERS[corner]),
        "FLAT_CLOCKS": arguments.clocks,
        "FLAT_REPORT": str(work / "paths"),
    })
    log = work / "sta.log"
    try:
        completed = subprocess.run(["sta", "-no_init", "-exit", str(SCRIPT)], env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   timeout=arguments.timeout)
        output = completed.stdout
        status = completed.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nFLAT_ERROR timed out after {arguments.timeout} s\n"
        status = -1
    log.write_text(output)

    figures = {}
    paths = {}
    errors = re.findall(r"^FLAT_ERROR (.*)$", output, re.M)
    errors += re.findall(r"^(Error:? .*)$", output, re.M)
    for name, value in re.findall(r"^FLAT_RESULT (\S+) (\S+)$", output, re.M):
        try:
            figures[name] = float(value)
        except ValueError:
            errors.append(f"{name} unparsed ({value})")
    for name, text in re.findall(r"^FLAT_PATH (\S+) (.*)$", output, re.M):
        paths[name] = text
    if status != 0 and not errors:
        errors.append(f"sta exited with {status}")
    if "FLAT_DONE" not in output and not errors:
        errors.append("sta stopped before its last report")
    missing = [name for name in FIGURES if name not in figures]
    if missing and not errors:
        errors.append("missing " + ", ".join(missing))
    return mode, corner, figures, paths, errors, log


def cell(figures, name, digits=3):
    if name not in figures:
        return "-"
    value = figures[name]
    return f"{value:.{digits}f}" if digits else f"{value:.0f}"


def main():
    build = ROOT / "build"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=str(build / "signoff/rake_top/layout/final.v"))
    parser.add_argument("--partition-netlist", default=str(build / "signoff/rake_partition/layout/final.v"))
    parser.add_argument("--top-spef", default=str(build / "signoff/rake_top/parasitics/{corner}.spef"),
                        help="{corner} stands for the corner's full name")
    parser.add_argument("--partition-spef",
                        default=str(build / "signoff/rake_partition/parasitics/{corner}.spef"))
    parser.add_argument("--sdc-dir", default=str(ROOT / "flow" / "sdc"))
    parser.add_argument("--modes", default="func,shift,capture,bist")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--parasitics", choices=("spef", "none"), default="spef")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--development", action="store_true",
                        help="placed netlists or estimated parasitics: the figures are no sign-off result")
    parser.add_argument("--work", default=str(build / "checks" / "flat_timing"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    modes = [mode for mode in arguments.modes.split(",") if mode]
    corners = [corner for corner in arguments.corners.split(",") if corner]
    problems = []
    if any(corner not in CORNERS for corner in corners) or not corners or not modes:
        problems.append(f"modes {modes} and corners {corners} must name at least one of each of {list(CORNERS)}")
        corners = [corner for corner in corners if corner in CORNERS]

    sessions = [(mode, corner) for mode in modes for corner in corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for mode, corner, figures, paths, errors, log in pool.map(lambda pair: run_session(arguments, *pair),
                                                                   sessions):
            results[(mode, corner)] = (figures, paths)
            for error in errors:
                problems.append(f"{mode}/{corner}: {error} (see {log})")

    # Table
    print(f"{'':8} {'setup at slow (ns)':^39} {'hold at slow (ns)':^37} {'hold at fast (ns)':^37}")
    print(f"{'mode':8} {'WNS':>10} {'TNS':>12} {'fails':>6} {'boundary':>9} "
          f"{'WNS':>9} {'TNS':>10} {'fails':>6} {'boundary':>9} {'WNS':>9} {'TNS':>10} {'fails':>6} {'boundary':>9}")
    worst = {"setup": None, "hold": None}
    for mode in modes:
        slow = results.get((mode, "slow"), ({}, {}))[0]
        fast = results.get((mode, "fast"), ({}, {}))[0]
        print(f"{mode:8} {cell(slow, 'setup_wns'):>10} {cell(slow, 'setup_tns'):>12} "
              f"{cell(slow, 'setup_failing_endpoints', 0):>6} {cell(slow, 'setup_boundary_wns'):>9} "
              f"{cell(slow, 'hold_wns'):>9} {cell(slow, 'hold_tns'):>10} {cell(slow, 'hold_failing_endpoints', 0):>6} "
              f"{cell(slow, 'hold_boundary_wns'):>9} {cell(fast, 'hold_wns'):>9} {cell(fast, 'hold_tns'):>10} "
              f"{cell(fast, 'hold_failing_endpoints', 0):>6} {cell(fast, 'hold_boundary_wns'):>9}")
        for corner, figures in (("slow", slow), ("fast", fast)):
            checks = ["hold"] + (["setup"] if corner == "slow" else [])
            for check in checks:
                value = figures.get(f"{check}_wns")
                if value is not None and (worst[check] is None or value < worst[check][0]):
                    worst[check] = (value, mode, corner)
            if "unannotated_drivers" in figures and figures["unannotated_drivers"] > 0:
                problems.append(f"{mode}/{corner}: {figures['unannotated_drivers']:.0f} drivers without parasitics")
    for (mode, corner), (figures, paths) in sorted(results.items()):
        for check in ("setup", "hold") if corner == "slow" else ("hold",):
            if figures.get(f"bist_entry_{check}_endpoints"):
                print(f"  {mode}/{corner} rise of bist_mode: {check} "
                      f"{cell(figures, f'bist_entry_{check}_wns')} ns over "
                      f"{cell(figures, f'bist_entry_{check}_endpoints', 0)} endpoints")
        for name, text in sorted(paths.items()):
            if (name.startswith("setup") and corner == "slow") or name.startswith("hold"):
                print(f"  {mode}/{corner} worst {name}: {text}")

    # Partitions' registers against the top's mean, at the slow corner
    offset_problems = []
    figures = results.get(("func", "slow"), ({}, {}))[0]
    if "func" in modes and "slow" in corners and arguments.clocks == "propagated":
        if "partition_register_offset" in figures:
            offset = figures["partition_register_offset"]
            print(f"  func/slow clk_core mean: top {cell(figures, 'clk_core_top_mean')} ns over "
                  f"{cell(figures, 'clk_core_top_registers', 0)} registers, partitions "
                  f"{cell(figures, 'clk_core_partition_mean')} ns over "
                  f"{cell(figures, 'clk_core_partition_registers', 0)} registers")
            verdict = "PASS" if abs(offset) <= OFFSET_LIMIT else "FAIL"
            print(f"{verdict} register_offset: partitions' registers {offset:+.3f} ns from the top's "
                  f"clk_core mean (at most {OFFSET_LIMIT} ns)")
            if verdict == "FAIL":
                offset_problems.append("register_offset")
        else:
            problems.append("func/slow: partition_register_offset not reported")

    # Verdict
    for check in ("setup", "hold"):
        if worst[check] is None:
            problems.append(f"no {check} slack was reported")
        elif worst[check][0] < 0:
            value, mode, corner = worst[check]
            problems.append(f"{check} WNS {value:.3f} ns in {mode} at {corner}")
    if arguments.development:
        problems.append("development run (placed netlists, "
                        f"{'estimated' if arguments.parasitics == 'spef' else 'no'} parasitics, "
                        f"{arguments.clocks} clocks), not a sign-off result")
    setup = f"{worst['setup'][0]:.3f}" if worst["setup"] else "none"
    hold = f"{worst['hold'][0]:.3f}" if worst["hold"] else "none"
    summary = f"setup WNS {setup} ns, hold WNS {hold} ns over {len(modes)} modes"
    if problems:
        print(f"FAIL flat_timing: {summary}; " + "; ".join(problems))
        return 1
    print(f"PASS flat_timing: {summary}")
    return 1 if offset_problems else 0


if __name__ == "__main__":
    sys.exit(main())
