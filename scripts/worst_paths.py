#!/usr/bin/env python3
"""Cut the worst setup and hold paths at SS and FF out of a sign-off run's timing reports.

Usage: worst_paths.py SIGNOFF_OUT LABEL OUTPUT
  SIGNOFF_OUT  the run's folder, such as build/signoff/full (reads timing/func/{SS,FF}/{setup,hold}.rpt)
  LABEL        the run and commit named in the excerpt's heading

Each report holds several paths; the one with the least slack is kept. A report that is missing,
holds no path, or has a path without a slack line stops the script with status 2.
"""
import re
import sys

CORNERS = {"SS": "SS (0.63 V, 100 C)", "FF": "FF (0.77 V, 0 C)"}
CHECKS = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(2)


def paths(report):
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"(?m)^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", block)
        if not match:
            fail(f"a path in {report} has no slack line")
        end = block.index(match.group(0)) + len(match.group(0))
        found.append((float(match.group(1)), block[:end].rstrip() + "\n"))
    if not found:
        fail(f"no path in {report}")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    out_dir, label, output = sys.argv[1:]
    parts = [f"Excerpts cut by scripts/worst_paths.py from the timing reports of the sign-off run\n"
             f"on {label} ({out_dir}/timing/func/CORNER/setup.rpt and hold.rpt).\n"]
    for check, corner in CHECKS:
        report = f"{out_dir}/timing/func/{corner}/{check}.rpt"
        slack, text = min(paths(report), key=lambda item: item[0])
        parts.append(f"== Worst {check} path at {CORNERS[corner]}, functional mode, "
                     f"slack {slack * 1000:+.1f} ps\n{text}")
    with open(output, "w") as handle:
        handle.write("\n".join(parts))


if __name__ == "__main__":
    main()
