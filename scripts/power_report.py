"""Power of a sign-off run by class, clock-tree level, unit, macro and clock gate."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist_sim import read_netlist  # noqa: E402

CLOCK_IN = {"BUF": "A", "INV": "A", "CKINV": "A", "HB": "A", "ICG": "CLK"}
CLOCK_OUT = {"BUF": "Y", "INV": "Y", "CKINV": "Y", "HB": "Y", "ICG": "GCLK"}
LOCKED_MACRO_MW = 1.5


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(2)


def kind_of(cell):
    base = cell.split("_ASAP7")[0]
    if cell.startswith("fakeram"):
        return "macro"
    for prefix in ("ICG", "CKINV", "INV", "BUF", "HB", "SDFH", "DFF", "DLL", "DHL"):
        if base.startswith(prefix):
            return prefix
    return "logic"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        lines = handle.read().split("\n")
    # The file ends with the loop that applies the table, which is read as text.
    loop = lines.index(next(line for line in lines if line.startswith("foreach {objects setter}")))
    for line in lines[:loop]:
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed activity line: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed instance line: {line.strip()[:80]}")
            power[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
    return power


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_run", help="a sign-off run's folder with report.json, power/ and activity/")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("output")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff_run, "report.json")
    for path in (report_path, args.netlist):
        if not os.path.exists(path):
            fail(f"missing {path}")
    figures = json.load(open(report_path))["figures"]
    power = read_instances(os.path.join(args.signoff_run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff_run, "activity", "activity.tcl"))
    instances, _, assigns = read_netlist(args.netlist)
    if assigns:
        fail(f"{len(assigns)} assign statements in the netlist, which the clock trace does not follow")

    # CLOCK TRACE
    loads = collections.defaultdict(list)
    cells = {}
    for cell, name, pins in instances:
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    level = {}
    behind_gate = {}
    sinks = {}
    open_outputs = []
    pending = [("clk", 0, None)]
    while pending:
        net, depth, gate = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            kind = kind_of(cell)
            if kind in CLOCK_IN and pin == CLOCK_IN[kind]:
                level[name] = depth + 1
                next_gate = name if kind == "ICG" else gate
                behind_gate[name] = gate
                if CLOCK_OUT[kind] in pins:
                    pending.append((pins[CLOCK_OUT[kind]], depth + 1, next_gate))
                else:
                    open_outputs.append(name)
            elif pin in ("CLK", "clk"):
                sinks[name] = (depth, gate)
    if not sinks:
        fail("no clock sinks found from the clk port")
    dummy_loads = {name for name in open_outputs if name.startswith("clkload")}
    for name in open_outputs:
        if name not in dummy_loads:
            fail(f"clock cell {name} ({cells[name][0]}) drives nothing")
    missing = [name for name in list(level) + list(sinks) if name not in power]
    if missing:
        fail(f"{len(missing)} clock instances have no power row, e.g. {missing[0]}")

    out = []
    out.append(f"Power report of {args.label or args.signoff_run}")
    out.append("")
    out.append("TOTALS (sign-off power check, mW)")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"figure {key} missing from report.json")
        out.append(f"  {key:26s} {figures[key]:8.3f}")
    table_mw = sum(row[4] for row in power.values())
    out.append(f"  instances.tsv sum          {table_mw:8.3f}  (the locked {LOCKED_MACRO_MW} mW for each macro comes on top)")

    # CLASSES
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kind_of(cell)
        if kind == "macro":
            group = "SRAM macros (Liberty)"
        elif name in dummy_loads:
            group = "clock dummy loads (clkload)"
        elif name in level:
            group = "clock gates" if kind == "ICG" else "clock buffers and inverters"
        elif name in sinks:
            group = "registers"
        elif kind == "ICG":
            group = "clock gates off the clock (spares)"
        else:
            group = "logic and data buffers"
        entry = classes[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value
    macro_count = classes["SRAM macros (Liberty)"][0]
    out.append("")
    out.append("BY CLASS (mW)")
    out.append(f"  {'class':36s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for group, (count, internal, switching, leakage, total) in sorted(classes.items(), key=lambda item: -item[1][4]):
        out.append(f"  {group:36s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")
    out.append(f"  {'SRAM macros (locked figure)':36s} {macro_count:7d} {'':9s} {'':9s} {'':9s} "
               f"{macro_count * LOCKED_MACRO_MW:9.3f}")

    # MACROS
    out.append("")
    out.append("MACROS (mW; enable and write duty from the workload's activity)")
    out.append(f"  {'macro':40s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>7s} "
               f"{'clk edges/cycle':>15s} {'ce duty':>8s} {'we duty':>8s}")
    clock_rate = None
    for name, (cell, internal, switching, leakage, total) in sorted(power.items()):
        if kind_of(cell) != "macro":
            continue
        keys = [f"{name}.{pin}" for pin in ("clk", "ce_in", "we_in")]
        for key in keys:
            if key not in activity:
                fail(f"no activity for {key}")
        if clock_rate is None:
            clock_rate = max(rate for rate, _ in activity.values())
        edges = activity[keys[0]][0] / clock_rate * 2
        out.append(f"  {name:40s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:7.3f} "
                   f"{edges:15.3f} {activity[keys[1]][1]:8.3f} {activity[keys[2]][1]:8.3f}")

    # CLOCK TREE BY LEVEL
    out.append("")
    out.append("CLOCK TREE BY LEVEL (level 1 is driven by the clk port)")
    by_level = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, depth in level.items():
        cell = power[name][0]
        kind = "gate" if kind_of(cell) == "ICG" else "load" if name in dummy_loads else "buffer"
        entry = by_level[(depth, kind)]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2][cell.split("_ASAP7")[0]] += 1
    for (depth, kind), (count, total, sizes) in sorted(by_level.items()):
        size_text = ", ".join(f"{size} {number}" for size, number in sizes.most_common())
        out.append(f"  level {depth:2d} {kind:6s} {count:5d} cells {total:7.3f} mW  {size_text}")
    sink_levels = collections.Counter(depth for depth, _ in sinks.values())
    out.append("  sinks by the number of clock cells above them: " +
               ", ".join(f"{depth}: {count}" for depth, count in sorted(sink_levels.items())))

    # REGISTERS BY UNIT
    out.append("")
    out.append("REGISTERS BY UNIT (mW, register cells only; behind a gate other than the divider's)")
    registers = {name: value for name, value in sinks.items() if kind_of(power[name][0]) != "macro"}
    divider = [name for name in level if kind_of(power[name][0]) == "ICG" and name.startswith("u_clk_div.")]
    units = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (depth, gate) in registers.items():
        entry = units[unit_of(name)]
        entry[0] += 1
        if gate is not None and gate not in divider:
            entry[1] += 1
        entry[2] += power[name][4]
    out.append(f"  {'unit':16s} {'registers':>9s} {'gated':>7s} {'share':>6s} {'mW':>7s}")
    for unit, (count, gated, total) in sorted(units.items(), key=lambda item: -item[1][2]):
        out.append(f"  {unit:16s} {count:9d} {gated:7d} {gated / count:6.1%} {total:7.3f}")
    all_count = len(registers)
    all_gated = sum(entry[1] for entry in units.values())
    on_divider = sum(1 for depth, gate in registers.values() if gate in divider)
    out.append(f"  {'all':16s} {all_count:9d} {all_gated:7d} {all_gated / all_count:6.1%} "
               f"{sum(entry[2] for entry in units.values()):7.3f}")
    out.append(f"  behind the divider's gate (axil_clk): {on_divider}")

    # CLOCK GATES
    out.append("")
    out.append("CLOCK GATES (copies merged; enable duty and toggles per cycle from the workload's activity)")
    gates = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, None])
    for name, depth in level.items():
        if kind_of(power[name][0]) != "ICG":
            continue
        original = re.sub(r"_copy_\d+$", "", name)
        entry = gates[original]
        entry[0] += 1
        entry[3] += power[name][4]
        key = f"{name}.ENA"
        if key not in activity:
            fail(f"no activity for {key}")
        entry[4] = activity[key]
    for name, (depth, gate) in sinks.items():
        if gate is not None:
            gates[re.sub(r"_copy_\d+$", "", gate)][1] += 1
    behind = collections.defaultdict(float)
    for name in sinks:
        gate = sinks[name][1]
        if gate is not None:
            behind[re.sub(r"_copy_\d+$", "", gate)] += power[name][4]
    out.append(f"  {'gate':52s} {'cells':>5s} {'sinks':>5s} {'ena duty':>8s} {'ena/cycle':>9s} "
               f"{'gate mW':>8s} {'sinks mW':>8s}")
    for name, (count, sink_count, _, total, (rate, duty)) in sorted(gates.items(), key=lambda item: -item[1][3]):
        out.append(f"  {name:52s} {count:5d} {sink_count:5d} {duty:8.3f} {rate / clock_rate * 2:9.3f} "
                   f"{total:8.3f} {behind[name]:8.3f}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
