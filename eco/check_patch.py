#!/usr/bin/env python3
"""Simulates a patched final netlist beside the netlist synthesised from the RTL, from equal register
states, macro outputs and inputs, and compares every register's next state and every output.

Usage: check_patch.py FINAL_NETLIST SYNTH_NETLIST PLATFORM_DIR REPORT
Exit status 0 when every compared bit agrees, 1 on a difference, 2 when the check cannot run.
"""

import sys

from netlist_sim import Simulation

WIDTH = 2048

# Each run biases some registers, so that AGE_TIMEOUT of 0, reads of ID and a read in progress
# come up often enough to show. The first run is unbiased.
RUNS = [
    {},
    {**{f"u_axil.age_timeout[{bit}]": 0.125 for bit in range(8)}},
    {**{f"u_axil.read_word[{bit}]": 0.0625 for bit in range(14)}, "u_axil.axil_rvalid": 0.25,
     "u_axil.ar_full": 0.75},
    {**{f"u_axil.age_timeout[{bit}]": 0.0625 for bit in range(8)},
     **{f"u_axil.read_word[{bit}]": 0.125 for bit in range(14)}},
]
HELD = {"scan_en": 0, "scan_mode": 0}

# Random keys and generations almost never match, so the FST runs copy the probe's key and
# generation into the ways' fields in half of the patterns, with probes and sweeps in stage 2.
FST_RUNS = [
    {f"u_axil.age_timeout[{bit}]": 0.125 for bit in range(8)},
    {f"u_axil.age_timeout[{bit}]": 0.0625 for bit in range(8)},
]


def correlated(sim, seed, width):
    """Fixed register states for an FST run: ways that match the key, the generation or both."""
    from netlist_sim import keyed_bits
    mask = (1 << width) - 1
    fixed = dict(HELD)

    def copy(target, source, select):
        value = sim_state.setdefault(source, keyed_bits(source, width, seed))
        own = keyed_bits(target, width, seed)
        fixed[target] = (value & select) | (own & ~select & mask)

    sim_state = {}
    for way in range(2):
        select = keyed_bits(f"key match {way}", width, seed)
        for bit in range(128):
            copy(f"u_fst.read_key[{way}][{bit}]", f"u_fst.s2_key[{bit}]", select)
        select = keyed_bits(f"captured {way}", width, seed, 0.75)
        for bit in range(8):
            copy(f"u_fst.read_result[{32 * way + 14 + bit}]", f"u_fst.s2_generation[{bit}]", select)
    select = keyed_bits("current", width, seed)
    for bit in range(8):
        copy(f"u_fst.generation[{bit}]", f"u_fst.s2_generation[{bit}]", select)
    for name, value in sim_state.items():
        fixed.setdefault(name, value)
    fixed["u_fst.s2_valid"] = keyed_bits("s2_valid", width, seed, 0.875)
    # Kinds 0 (probe) and 3 (sweep): bit 2 low, bits 1:0 equal.
    kind = keyed_bits("s2_kind", width, seed)
    fixed["u_fst.s2_kind[0]"] = kind
    fixed["u_fst.s2_kind[1]"] = kind
    fixed["u_fst.s2_kind[2]"] = keyed_bits("s2_kind2", width, seed, 0.0625)
    return fixed


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    final_path, synth_path, platform_dir, report_path = sys.argv[1:]
    try:
        final = Simulation(final_path, platform_dir, width=WIDTH)
        synth = Simulation(synth_path, platform_dir, width=WIDTH)
    except (OSError, ValueError) as error:
        print(f"check_patch: {error}")
        return 2
    common = sorted(set(final.flops) & set(synth.flops))
    only_final = sorted(set(final.flops) - set(synth.flops))
    only_synth = sorted(set(synth.flops) - set(final.flops))
    outputs = sorted(port for port, kind in synth.ports.items() if kind == "output"
                     and not port.startswith("scan_out"))
    lines = [f"final netlist  {final_path}", f"synthesised    {synth_path}",
             f"registers compared {len(common)}, only in the final netlist {len(only_final)}, "
             f"only in the synthesised one {len(only_synth)}",
             f"outputs compared {len(outputs)}, patterns {WIDTH} x {len(RUNS) + len(FST_RUNS)} runs"]
    lines += [f"  only final: {name}" for name in only_final if not name.startswith("spare_")]
    lines += [f"  only synth: {name}" for name in only_synth]
    if len(common) < 1000 or only_synth:
        lines.append("FAIL  the register sets do not correspond")
        write(report_path, lines)
        return 2
    differences = {}
    plans = [(density, None) for density in RUNS] + [(density, "fst") for density in FST_RUNS]
    for run, (density, kind) in enumerate(plans):
        fixed = correlated(final, 100 + run, WIDTH) if kind == "fst" else HELD
        for sim in (final, synth):
            sim.run(seed=100 + run, density=density, fixed=fixed)
        for name in common:
            if final.next_state(name) != synth.next_state(name):
                delta = final.next_state(name) ^ synth.next_state(name)
                differences[f"register {name}"] = differences.get(f"register {name}", 0) + bin(delta).count("1")
        for port in outputs:
            if port not in final.values or port not in synth.values:
                lines.append(f"FAIL  output {port} has no value")
                write(report_path, lines)
                return 2
            if final.values[port] != synth.values[port]:
                delta = final.values[port] ^ synth.values[port]
                differences[f"output {port}"] = differences.get(f"output {port}", 0) + bin(delta).count("1")
    for what, count in sorted(differences.items()):
        lines.append(f"DIFF  {what}: {count} patterns")
    lines.append(f"{'FAIL' if differences else 'PASS'}  {len(differences)} of "
                 f"{len(common) + len(outputs)} points differ")
    write(report_path, lines)
    return 1 if differences else 0


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))


if __name__ == "__main__":
    sys.exit(main())
