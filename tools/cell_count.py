#!/usr/bin/env python3
"""Cell count of a synthesized netlist: all kit cells, and logic without buffers and ties."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|rake_\w+)\s+(#\(|\\\S+\s*\(|\w+\s*\()")
NOT_LOGIC = ("sg13g2_buf_", "sg13g2_tiehi", "sg13g2_tielo")


def count(netlist):
    masters = collections.Counter()
    with open(netlist) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if match:
                masters[match.group(1)] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    cells = sum(n for m, n in masters.items() if m.startswith("sg13g2_"))
    logic = sum(n for m, n in masters.items()
                if m.startswith("sg13g2_") and not m.startswith(NOT_LOGIC))
    flops = sum(n for m, n in masters.items() if re.match(r"sg13g2_s?df", m))
    macros = sum(n for m, n in masters.items() if m.startswith("RM_IHPSG13_"))
    blocks = sum(n for m, n in masters.items() if m.startswith("rake_"))
    lines = [
        f"cells {cells}",
        f"logic_cells {logic}",
        f"flops {flops}",
        f"clock_gates {masters['sg13g2_slgcp_1']}",
        f"macros {macros}",
        f"blocks {blocks}",
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
