"""Trial patch for the metal ECO stage: a buffer of two spares in front of a few register inputs."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import read_netlist  # noqa: E402

# Registers spread over the block, as a fix would touch them: AXI4-Lite read data, as release
# 1.2's patch did, the FST's write-back and a context bank register beside the pin where the
# router stopped with DRT-1231 in releases 1.1 and 1.2.
TARGETS = [
    r"u_axil\.axil_rdata\[0\]\$",
    r"u_axil\.axil_rdata\[1\]\$",
    r"u_fst\.s3_write\$",
    r"u_ctx_store\.context_bucket_index\[205\]\$",
]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: trial_points.py NETLIST POINTS")
    netlist, points = sys.argv[1:]
    if not os.path.exists(netlist):
        print(f"trial_points: missing {netlist}", file=sys.stderr)
        sys.exit(2)
    instances, _, _ = read_netlist(netlist)
    lines = [
        f"# Written by eco/trial_points.py from {netlist}: a trial patch that changes no function.",
        "set eco_gates {}",
        "set eco_moves {}",
    ]
    for index, pattern in enumerate(TARGETS):
        found = [(cell, name.lstrip("\\"), pins) for cell, name, pins in instances
                 if re.match(pattern, name.lstrip("\\")) and cell.startswith(("SDFH", "DFF"))]
        if len(found) != 1:
            print(f"trial_points: {len(found)} registers match {pattern}", file=sys.stderr)
            sys.exit(1)
        cell, name, pins = found[0]
        if "D" not in pins:
            print(f"trial_points: {name} has no net on D", file=sys.stderr)
            sys.exit(1)
        source = pins["D"]
        lines.append(f"lappend eco_gates {{trial_{index}_n nand2 {{A {{{source}}} B {{{source}}}}} "
                     f"{{inverse of {name} D}}}}")
        lines.append(f"lappend eco_gates {{trial_{index} inv {{A {{gate:trial_{index}_n}}}} {{{name} D}}}}")
        lines.append(f"lappend eco_moves {{pin {{{name}/D}} trial_{index}}}")
    with open(points, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"trial_points: {len(TARGETS)} registers, {2 * len(TARGETS)} spares, written to {points}")


if __name__ == "__main__":
    main()
