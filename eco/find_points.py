#!/usr/bin/env python3
"""Finds the nets of the release 1.2 change in a final netlist by their function and writes the patch
of spare gates as Tcl for eco/metal_eco.tcl.

Usage: find_points.py NETLIST PLATFORM_DIR OUT_TCL
"""

import sys

from netlist_sim import Simulation

WIDTH = 4096


def unpack(bits, width):
    """Per-pattern integers from per-bit vectors."""
    values = [0] * width
    for bit, vector in enumerate(bits):
        for pattern in range(width):
            if (vector >> pattern) & 1:
                values[pattern] |= 1 << bit
    return values


def pack(flags):
    vector = 0
    for pattern, flag in enumerate(flags):
        if flag:
            vector |= 1 << pattern
    return vector


def nets_of(sim, target, exclude=()):
    """Every net carrying the target function, with its polarity: + equal, - inverted."""
    inverse = ~target & sim.mask
    if target in (0, sim.mask):
        raise SystemExit("find_points: a target function is constant under the patterns")
    found = []
    for net, value in sim.values.items():
        if net in exclude:
            continue
        if value == target:
            found.append(("+", net))
        elif value == inverse:
            found.append(("-", net))
    return found


def roots(sim, found):
    """The nets of a function that are not an inverter or buffer of another such net."""
    names = {net for _, net in found}
    result = []
    for polarity, net in found:
        driver = sim.drivers.get(net)
        if driver is None:
            result.append((polarity, net))
            continue
        cell, _, pins = sim.instances[driver[0]]
        master = cell.split("_ASAP7")[0]
        if master.startswith(("INV", "BUF", "CKINV", "HB")) and pins.get("A") in names:
            continue
        result.append((polarity, net))
    return result


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    netlist, platform_dir, out_path = sys.argv[1:]
    sim = Simulation(netlist, platform_dir, width=WIDTH)
    for register in [f"u_axil.age_timeout[{bit}]" for bit in range(8)] + \
                    [f"u_axil.read_word[{bit}]" for bit in range(14)] + \
                    ["u_axil.axil_rdata[0]", "u_axil.axil_rdata[1]", "u_axil.ar_full", "u_axil.axil_rvalid"]:
        if register not in sim.flops:
            raise SystemExit(f"find_points: no register {register} in {netlist}")

    # Half of the patterns give a timeout of 0 or a read of word 0, so that both show.
    density = {f"u_axil.age_timeout[{bit}]": 0.25 for bit in range(8)}
    density.update({f"u_axil.read_word[{bit}]": 0.0625 for bit in range(14)})
    density.update({"scan_en": 0.0625, "scan_mode": 0.0625})
    sim.run(seed=12, density=density, fixed={"scan_en": 0, "scan_mode": 0})

    timeout = unpack(sim.bus("u_axil.age_timeout", 7, 0), WIDTH)
    stamp = unpack(sim.bus("u_fst.age_stamp", 7, 0), WIDTH)
    read_word = unpack(sim.bus("u_axil.read_word", 13, 0), WIDTH)
    lines = [f"# Written by eco/find_points.py from {netlist}. The patch of the release 1.2 change:",
             "# each gate is {name kind {PIN source ...} function}, a source a net of the base or gate:NAME.",
             "# Each move puts a pin, or every load of a net, on a gate's output.",
             "set eco_gates {}", "set eco_moves {}"]
    gates = []
    moves = []

    def timeout_nets():
        nets = []
        for bit in range(8):
            pins = sim.instances[sim.flops[f"u_axil.age_timeout[{bit}]"]][2]
            nets.append(pins["QN"])
        return nets

    # AGING ON: AGE_TIMEOUT is not 0, from the registers' inverted outputs
    low = timeout_nets()
    for pair in range(4):
        gates.append((f"timeout_any_{pair}", "nand2", {"A": low[2 * pair], "B": low[2 * pair + 1]},
                      f"AGE_TIMEOUT bit {2 * pair} or {2 * pair + 1} set"))
    gates.append(("timeout_zero_low", "nor2", {"A": "gate:timeout_any_0", "B": "gate:timeout_any_1"},
                  "AGE_TIMEOUT bits 3:0 all 0"))
    gates.append(("timeout_zero_high", "nor2", {"A": "gate:timeout_any_2", "B": "gate:timeout_any_3"},
                  "AGE_TIMEOUT bits 7:4 all 0"))
    gates.append(("aging_on", "nand2", {"A": "gate:timeout_zero_low", "B": "gate:timeout_zero_high"},
                  "AGE_TIMEOUT not 0"))
    # An AO22 with one pair left on the tie net is a one-stage AND, and with both pairs doubled a
    # one-stage OR, which keeps the FST's stage-2 paths short.
    gates.append(("timeout_zero", "ao22", {"A1": "gate:timeout_zero_low", "A2": "gate:timeout_zero_high",
                                           "B1": "tie", "B2": "tie"}, "AGE_TIMEOUT is 0"))
    aging = pack([timeout[pattern] != 0 for pattern in range(WIDTH)])

    # EXPIRED WAYS
    report = []
    for way in range(2):
        way_stamp = unpack(sim.bus("u_fst.read_result", 32 * way + 29, 32 * way + 22), WIDTH)
        expired = pack([(stamp[p] - way_stamp[p]) % 256 >= timeout[p] for p in range(WIDTH)])
        found = nets_of(sim, expired)
        if not found:
            raise SystemExit(f"find_points: no net carries way {way}'s expired test")
        for polarity, net in roots(sim, found):
            tag = f"expired_{way}_{net.strip('_').replace('net', 'n')}"
            if polarity == "+":
                gates.append((tag, "ao22", {"A1": net, "A2": "gate:aging_on", "B1": "tie", "B2": "tie"},
                              f"way {way} expired and aging on"))
            else:
                gates.append((tag, "ao22", {"A1": net, "A2": net, "B1": "gate:timeout_zero",
                                            "B2": "gate:timeout_zero"}, f"way {way} not expired, or aging off"))
            moves.append(("net", net, tag))
            report.append(f"way {way} expired {polarity} {net}")

    # ID READ: read_execute with read_word 0, from word bits 1:0 and a decode of bits 13:2
    upper = pack([read_word[p] >> 2 == 0 for p in range(WIDTH)])
    found = roots(sim, nets_of(sim, upper))
    if not found:
        raise SystemExit("find_points: no net decodes read_word[13:2] == 0")
    inverted = [net for p, net in found if p == "-"]
    polarity, upper_net = ("-", inverted[0]) if inverted else found[0]
    if polarity == "+":
        gates.append(("read_upper_n", "inv", {"A": upper_net}, "read_word[13:2] not 0"))
        upper_source = "gate:read_upper_n"
    else:
        upper_source = upper_net
    execute = sim.state("u_axil.ar_full") & ~sim.state("u_axil.axil_rvalid") & sim.mask
    found = roots(sim, nets_of(sim, execute))
    if not found:
        raise SystemExit("find_points: no net carries read_execute")
    positive = [net for p, net in found if p == "+"]
    if positive:
        execute_source = positive[0]
    else:
        gates.append(("read_execute", "inv", {"A": found[0][1]}, "read in progress"))
        execute_source = "gate:read_execute"
    word_low = [sim.instances[sim.flops[f"u_axil.read_word[{bit}]"]][2]["QN"] for bit in range(2)]
    gates.append(("read_low_any", "nand2", {"A": word_low[0], "B": word_low[1]}, "read_word bit 0 or 1 set"))
    gates.append(("read_id", "nor2", {"A": "gate:read_low_any", "B": upper_source}, "read_word is 0 (ID)"))
    gates.append(("read_id_n", "nand2", {"A": "gate:read_id", "B": execute_source},
                  "not a read of ID in progress"))

    # ID bit 0 goes to 0 and bit 1 to 1 at a read of ID.
    data = [sim.instances[sim.flops[f"u_axil.axil_rdata[{bit}]"]] for bit in range(2)]
    bit0_d = data[0][2]["D"]
    gates.append(("rdata_0_n", "nand2", {"A": bit0_d, "B": "gate:read_id_n"}, "inverse of the new rdata[0]"))
    gates.append(("rdata_0", "inv", {"A": "gate:rdata_0_n"}, "rdata[0] next state, low at an ID read"))
    moves.append(("pin", f"{data[0][1].lstrip(chr(92))}/D", "rdata_0"))
    bit1_d = data[1][2]["D"]
    gates.append(("rdata_1_p", "inv", {"A": bit1_d}, "inverse of the base's rdata[1] next state"))
    gates.append(("rdata_1", "nand2", {"A": "gate:rdata_1_p", "B": "gate:read_id_n"},
                  "rdata[1] next state, high at an ID read"))
    moves.append(("pin", f"{data[1][1].lstrip(chr(92))}/D", "rdata_1"))
    report.append(f"read_word[13:2] zero {polarity} {upper_net}, read_execute {execute_source}")

    for name, kind, inputs, function in gates:
        pins = " ".join(f"{pin} {{{source}}}" for pin, source in inputs.items())
        lines.append(f"lappend eco_gates {{{name} {kind} {{{pins}}} {{{function}}}}}")
    for kind, what, gate in moves:
        lines.append(f"lappend eco_moves {{{kind} {{{what}}} {gate}}}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in report:
        print(f"find_points: {line}")
    print(f"find_points: {len(gates)} gates, {len(moves)} moves written to {out_path}")
    sys.stdout.flush()
    # Sanity: the aging term itself must not exist already, else the base already has the change.
    if nets_of(sim, aging):
        print("find_points: note, a net already carries AGE_TIMEOUT != 0")


if __name__ == "__main__":
    main()
