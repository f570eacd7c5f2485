#!/usr/bin/env python3
"""Scan shift simulation through every chain of a scan-inserted netlist."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dft_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_FILES = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CHAINS_PER_LEVEL = {"rake_partition": 6, "rake_top": 30}


def read_flow_report(path):
    """Chain lengths by port bit from the stitch report of the flow."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\d+\s+scan_in/out\[(\d+)\]\s+(\d+)\s+(\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def apply_edits(netlist, module_name, trace, path):
    """Faults for a demonstration run, each given by chain and register position.

    A line reads 'tie PIN VALUE chain=C register=R', which connects pin PIN of
    register R of chain C to the constant VALUE.
    """
    module = netlist.modules[module_name]
    by_name = {instance.name: instance for instance in module.instances}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "tie":
                raise SystemExit("scan_shift_sim: unknown edit '%s'" % line.strip())
            fields = dict(word.split("=") for word in words[3:])
            chain = trace["chains"][int(fields["chain"])]
            instance = by_name[chain["registers"][int(fields["register"])]]
            instance.connections[words[1]] = ["1'b%s" % words[2]]
            print("edit: %s of %s tied to %s" % (words[1], instance.name, words[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CHAINS_PER_LEVEL))
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; the top needs the partition's as well")
    parser.add_argument("--report", action="append", default=[],
                        help="LEVEL=PATH of a stitch report of the flow to compare lengths with")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edit", help="faults to insert for a demonstration run")
    parser.add_argument("--chains", type=int, help="expected chain count (default: by level)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    cells = dft_netlist.kit_cells()
    netlist = dft_netlist.Netlist(arguments.netlist)
    failures = []

    # Chains by tracing, partition first so that the top can pass through it
    traces = {}
    levels = ["rake_partition", "rake_top"] if arguments.level == "rake_top" else ["rake_partition"]
    for level in levels:
        if level not in netlist.modules:
            raise SystemExit("scan_shift_sim: no module %s in the netlists" % level)
        trace = dft_netlist.trace_chains(netlist, level, cells, traces)
        traces[level] = trace
        for error in trace["errors"]:
            failures.append("%s: chain from %s" % (level, error))
        if trace["unchained"]:
            failures.append("%s: %d scan registers in no chain, first %s" %
                            (level, len(trace["unchained"]), trace["unchained"][0]))
        lengths = [chain["length"] for chain in trace["chains"]]
        print("%s: %d chains, lengths %s, %d lockup latches, %d scan registers, %d other registers" %
              (level, len(lengths), lengths, sum(chain["lockups"] for chain in trace["chains"]),
               trace["scan_registers"], len(trace["other_registers"])))

    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump(traces, handle, indent=1)

    for item in arguments.report:
        level, path = item.split("=", 1)
        if not os.path.exists(path):
            failures.append("%s: no stitch report at %s" % (level, path))
            continue
        reported = read_flow_report(path)
        traced = {int(chain["in"][8:-1]): chain for chain in traces[level]["chains"]}
        for bit, length in sorted(reported.items()):
            chain = traced.get(bit)
            if chain is None or chain["length"] != length or chain["out"] != "scan_out[%d]" % bit:
                failures.append("%s: chain on bit %d is %s in the netlist, %d registers in %s" %
                                (level, bit, "missing" if chain is None else
                                 "%d registers to %s" % (chain["length"], chain["out"]), length, path))

    trace = traces[arguments.level]
    expected = arguments.chains or CHAINS_PER_LEVEL[arguments.level]
    if len(trace["chains"]) != expected:
        failures.append("%s: %d chains, expected %d" % (arguments.level, len(trace["chains"]), expected))

    # Chain table for the bench
    table = os.path.join(arguments.work, "chains.mem")
    with open(table, "w") as handle:
        handle.write("// Generated by tools/scan_shift_sim.py\n%x\n" % len(trace["chains"]))
        for chain in trace["chains"]:
            handle.write("%x %x %x %x\n" % (int(chain["in"][8:-1]), int(chain["out"][9:-1]),
                                            chain["length"], chain["inversion"]))

    if arguments.edit:
        apply_edits(netlist, arguments.level, trace, arguments.edit)

    # Simulation
    delayed = os.path.join(arguments.work, "netlist_delayed.v")
    dft_netlist.write_delayed(netlist, delayed, cells, 0.1)
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "rake_scan_shift_tb"]
    if arguments.level == "rake_top":
        command.append("-DRAKE_TOP")
    command += [os.path.join(ROOT, "tb/scan/rake_scan_shift_tb.sv"), delayed,
                os.path.join(STDCELL_MODELS, "sg13g2_udp.v"), os.path.join(STDCELL_MODELS, "sg13g2_stdcell.v")]
    command += [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]
    log_path = os.path.join(arguments.work, "scan_shift.log")
    with open(log_path, "w") as log:
        compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(" ".join(command) + "\n")
        log.write("\n".join(line for line in compiled.stdout.splitlines()
                            if "sorry: ifnone" not in line) + "\n")
        if compiled.returncode != 0:
            print(compiled.stdout[-3000:])
            print("SCAN FAIL: the bench did not compile (%s)" % log_path)
            return 1
        run = subprocess.run(["vvp", "-n", binary, "+chains=" + table, "+seed=%d" % arguments.seed],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith(("FAIL", "SCAN", "chain ")):
            print(line)
    if not any(line.startswith("SCAN PASS") for line in lines):
        failures.append("simulation did not pass (%s)" % log_path)

    for failure in failures:
        print("FAIL", failure)
    print("scan_shift_sim %s: %s" % (arguments.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
