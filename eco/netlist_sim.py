"""Bit-parallel logic simulation of a flat netlist of kit cells, for finding and checking ECO points."""

import glob
import gzip
import hashlib
import os
import re


# LIBERTY FUNCTIONS
def read_cells(platform_dir):
    """Output pin functions of the typical-corner cells, and the names of the sequential ones."""
    functions = {}
    sequential = set()
    pattern = os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_[LR]VT_TT_*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        raise SystemExit(f"netlist_sim: no Liberty files match {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1).split("_ASAP7")[0]
                    pin = None
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line) and cell:
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = match.group(1)
    for cell in sequential:
        functions.pop(cell, None)
    return functions, sequential


def compile_function(text):
    """A Python expression over the pin names, for bit vectors held in ints under a mask."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"pins['{m.group(1)}']", expression)
    return compile(expression.strip(), text, "eval")


# NETLIST
def read_netlist(path):
    """Instances as (cell, name, {pin: net}), the top's ports with their directions, and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:]
    ports = {}
    for kind, rest in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
        bits = re.search(r"\[(\d+):(\d+)\]", rest)
        rest = re.sub(r"\[[^\]]*\]", "", rest)
        for name in rest.split(","):
            name = name.strip()
            if not name:
                continue
            if bits:
                high, low = sorted((int(bits.group(1)), int(bits.group(2))), reverse=True)
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = re.findall(r"\bassign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body)
    assigns = [(target.strip(), source.strip()) for target, source in assigns]
    instances = []
    token = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    statement = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s+" + token + r"\s*\((.*?)\);", re.S)
    for match in statement.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    if part:
                        pins[f"{pin}[{bit}]"] = part
            elif net:
                pins[pin] = net
        instances.append((cell, match.group(2).strip(), pins))
    return instances, ports, assigns


def register_name(instance):
    """The RTL register of a flop instance: the name before Yosys's $_ suffix, without the escape."""
    return instance.lstrip("\\").split("$_")[0]


def keyed_bits(key, width, seed, density=0.5):
    """Pattern bits of one source, the same in every netlist that has the source."""
    value = 0
    words = (width + 255) // 256
    for word in range(words):
        digest = hashlib.sha256(f"{seed}:{key}:{word}".encode()).digest()
        value |= int.from_bytes(digest, "little") << (256 * word)
    value &= (1 << width) - 1
    if density != 0.5:
        # Each further word ANDed halves the density, each ORed halves the zeros.
        steps = {0.25: ("and", 1), 0.125: ("and", 2), 0.0625: ("and", 3), 0.75: ("or", 1),
                 0.875: ("or", 2), 0.9375: ("or", 3)}[density]
        for step in range(steps[1]):
            other = keyed_bits(f"{key}#{step}", width, seed)
            value = value & other if steps[0] == "and" else value | other
    return value


# SIMULATION
class Simulation:
    def __init__(self, netlist, platform_dir, width=4096):
        self.instances, self.ports, self.assigns = read_netlist(netlist)
        self.functions, self.sequential = read_cells(platform_dir)
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers = {}
        self.loads = {}
        self.flops = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            master = cell.split("_ASAP7")[0]
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or self.is_source_pin(master, pin):
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            if master in self.sequential and not master.startswith("ICG"):
                self.flops[register_name(name)] = index

    def is_source_pin(self, master, pin):
        if master in self.sequential:
            return pin in ("Q", "QN", "GCLK")
        if master.startswith(("TIEHI", "TIELO")):
            return pin in ("H", "L")
        return master not in self.functions and not master.startswith(("TAP", "FILL", "DECAP")) \
            and re.match(r"(rd_out|dout|Q\b|rdata)", pin) is not None

    def run(self, seed=1, density=None, fixed=None):
        """Keyed pattern bits on every source, then every gate in order. density maps a source key
        (register, port bit or INSTANCE/PIN) to the share of ones in its state."""
        density = density or {}
        fixed = fixed or {}
        self.values = {"1'b0": 0, "1'b1": self.mask}
        for cell, name, pins in self.instances:
            master = cell.split("_ASAP7")[0]
            if master.startswith("TIELO"):
                self.values[pins["L"]] = 0
            elif master.startswith("TIEHI"):
                self.values[pins["H"]] = self.mask
            elif master in self.sequential and not master.startswith("ICG"):
                key = register_name(name)
                state = fixed.get(key, keyed_bits(key, self.width, seed, density.get(key, 0.5)))
                if "QN" in pins:
                    self.values[pins["QN"]] = ~state & self.mask
                if "Q" in pins:
                    self.values[pins["Q"]] = state
            else:
                for pin, net in pins.items():
                    if self.is_source_pin(master, pin):
                        key = f"{name.lstrip(chr(92))}/{pin}"
                        self.values[net] = keyed_bits(key, self.width, seed, density.get(key, 0.5))
        for port, kind in self.ports.items():
            if kind == "input":
                self.values[port] = fixed.get(port, keyed_bits(port, self.width, seed, density.get(port, 0.5)))
        for target, source in self.assigns:
            if source in self.values:
                self.values[target] = self.values[source]
        pending = []
        compiled = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            master = cell.split("_ASAP7")[0]
            for pin, text in self.functions.get(master, {}).items():
                if pin in pins:
                    if (master, pin) not in compiled:
                        compiled[(master, pin)] = compile_function(text)
                    pending.append((index, pin, compiled[(master, pin)]))
        outputs = {self.instances[index][2][pin] for index, pin, _ in pending}
        self.open_inputs = set()
        for index, pin, _ in pending:
            for other, net in self.instances[index][2].items():
                if net not in outputs and net not in self.values:
                    self.open_inputs.add(net)
                    self.values[net] = keyed_bits(net, self.width, seed)
        # Rounds until every output has a value; a loop leaves some unset.
        remaining = pending
        while remaining:
            left = []
            for index, pin, code in remaining:
                cell, name, pins = self.instances[index]
                master = cell.split("_ASAP7")[0]
                try:
                    values = {p: self.values[n] for p, n in pins.items() if p not in self.functions[master]}
                except KeyError:
                    left.append((index, pin, code))
                    continue
                self.values[pins[pin]] = eval(code, {}, {"pins": values}) & self.mask
            if len(left) == len(remaining):
                self.unsettled = left
                raise SystemExit(f"netlist_sim: {len(left)} outputs never settle (loop or open input)")
            remaining = left
        for target, source in self.assigns:
            if source in self.values:
                self.values[target] = self.values[source]

    def state(self, register):
        """The register's present value."""
        pins = self.instances[self.flops[register]][2]
        if "QN" in pins:
            return ~self.values[pins["QN"]] & self.mask
        return self.values[pins["Q"]]

    def next_state(self, register):
        """The value at the register's D pin, which it takes in functional mode."""
        return self.values[self.instances[self.flops[register]][2]["D"]]

    def bus(self, register, msb, lsb):
        return [self.state(f"{register}[{bit}]") for bit in range(lsb, msb + 1)]
