"""Gate-level netlists for the functional ECO: reading, flattening and simulation.

A netlist is read from the structural Verilog that synthesis and the router
write. Modules that the top instantiates (clock-gate and SRAM wrappers, the
reset synchronizer) are flattened into the top with their instance path and
a '/' before each cell name, as the router names them. Cells of the kit are
evaluated from the function strings of their Liberty views; registers, clock
gates, SRAM macros and hardened partitions are cut points whose outputs are
free variables.

Simulation is bit-parallel: each net holds a Python integer whose bits are
independent random vectors.
"""

import glob
import gzip
import os
import random
import re

OUTPUT_PINS_OF_CUTS = None


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Library:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, lib_dir):
        self.functions = {}   # cell -> {output pin: python expression}
        self.inputs = {}      # cell -> set of input pins
        self.outputs = {}     # cell -> set of output pins
        self.sequential = set()
        paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
        paths = [p for p in paths if "FAKE" not in p and "SRAM" not in p]
        if not paths:
            raise SystemExit(f"eco: no Liberty files in {lib_dir}")
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = pin = direction = None
        depth = 0
        cell_depth = pin_depth = None
        with _open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    self.functions.setdefault(cell, {})
                    self.inputs.setdefault(cell, set())
                    self.outputs.setdefault(cell, set())
                match_pin = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match_pin and cell:
                    pin = match_pin.group(1)
                    pin_depth = depth
                    direction = None
                if cell and re.match(r'(ff|latch|clock_gating_integrated_cell)\b', stripped):
                    self.sequential.add(cell)
                if pin:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        direction = match.group(1)
                        (self.outputs if direction == "output" else self.inputs)[cell].add(pin)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        self.functions[cell][pin] = _python(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None


def _python(function):
    """A Liberty function as a Python expression over the names of its pins."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # a constant 1 is every bit of the word
    text = re.sub(r"\b(\w+)\b", lambda m: ("m" if m.group(1) == "1" else m.group(1)) if m.group(1).isdigit() else f"v['{m.group(1)}']", text)
    # Liberty may write AND as juxtaposition: two operands side by side
    text = re.sub(r"(\]|\))\s+(v\[|~|\()", r"\1 & \2", text)
    return compile(text, function, "eval")


class Netlist:
    """A flat netlist: instances with their master and pin-to-net map."""

    def __init__(self):
        self.instances = {}   # name -> [master, {pin: net}]
        self.ports = {}       # name -> direction, by bit
        self.assigns = []     # (left net, right net)

    @staticmethod
    def read(path, top):
        modules = _parse_modules(open(path).read())
        if top not in modules:
            raise SystemExit(f"eco: module {top} not in {path}")
        netlist = Netlist()
        ports, instances, assigns = modules[top]
        netlist.ports = ports
        netlist.assigns = list(assigns)
        for name, (master, pins) in instances.items():
            if master in modules:
                _flatten(netlist, modules, name, master, pins)
            else:
                netlist.instances[name] = [master, dict(pins)]
        return netlist


def _unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def _bits(text):
    """Bits of a port or wire declaration: [msb:lsb] name list."""
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
    names = [_unescape(n) for n in re.split(r",\s*(?=\S)", match.group(3).strip()) if n.strip()]
    if match.group(1) is None:
        return names
    msb, lsb = int(match.group(1)), int(match.group(2))
    step = -1 if msb >= lsb else 1
    return [f"{n}[{i}]" for n in names for i in range(msb, lsb + step, step)]


def _parse_modules(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = _unescape(match.group(1)), match.group(3)
        ports = {}
        instances = {}
        assigns = []
        # split into statements at ';', keeping escaped names whole
        for statement in _statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                for bit in _bits(words[1]):
                    ports[bit] = keyword
            elif keyword == "wire" or keyword == "reg":
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                assigns.append((_net(left), _net(right)))
            else:
                match_inst = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match_inst:
                    raise SystemExit(f"eco: unparsed statement in {name}: {statement[:80]}")
                master, inst, conns = match_inst.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", conns):
                    net = net.strip()
                    if not net:
                        continue
                    if net.startswith("{"):
                        # a concatenation: the first net is the most significant bit
                        parts = [p for p in re.split(r",\s*", net.strip("{} \n")) if p.strip()]
                        for index, part in enumerate(parts):
                            pins[f"{pin}[{len(parts) - 1 - index}]"] = _net(part)
                    else:
                        pins[pin] = _net(net)
                instances[_unescape(inst)] = (master, pins)
        modules[name] = (ports, instances, assigns)
    return modules


def _statements(body):
    statement = []
    i = 0
    out = []
    while i < len(body):
        ch = body[i]
        if ch == "\\":
            j = i
            while j < len(body) and not body[j].isspace():
                j += 1
            statement.append(body[i:j + 1])
            i = j + 1
            continue
        if ch == ";":
            out.append("".join(statement).strip())
            statement = []
        else:
            statement.append(ch)
        i += 1
    return out


def _net(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def _flatten(netlist, modules, path, master, pins):
    ports, instances, assigns = modules[master]
    local = {}
    for port in ports:
        base = port
        if port in pins:
            local[port] = pins[port]
    # bus ports connected whole are rare in these netlists; bits are named
    def map_net(net):
        if net in local:
            return local[net]
        return f"{path}/{net}"
    for name, (sub_master, sub_pins) in instances.items():
        mapped = {pin: map_net(net) for pin, net in sub_pins.items()}
        if sub_master in modules:
            _flatten(netlist, modules, f"{path}/{name}", sub_master, mapped)
        else:
            netlist.instances[f"{path}/{name}"] = [sub_master, mapped]
    for left, right in assigns:
        netlist.assigns.append((map_net(left), map_net(right)))


class Simulator:
    """Bit-parallel simulation of a flat netlist's combinational logic."""

    def __init__(self, netlist, library, width):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers = {}
        self.free = set()
        self.order = []
        self._levelize()

    def is_cut(self, master):
        return master not in self.library.functions or master in self.library.sequential \
            or not self.library.functions[master]

    def output_pins(self, master):
        if master in self.library.outputs:
            return self.library.outputs[master]
        return None

    def _levelize(self):
        netlist = self.netlist
        cut_outputs = {}
        for name, (master, pins) in netlist.instances.items():
            outs = self.output_pins(master)
            if self.is_cut(master):
                # registers, clock gates, macros and blocks: their outputs are free
                for pin, net in pins.items():
                    if outs is None or pin in outs:
                        cut_outputs.setdefault(net, (name, pin))
                continue
            for pin in outs:
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
        self.cut_outputs = cut_outputs
        # order the combinational cells by depth from their inputs
        state = {}
        order = []
        alias = {}
        for left, right in netlist.assigns:
            alias[left] = right
        self.alias = alias
        instances = netlist.instances
        for start in list(self.drivers.values()):
            stack = [(start[0], False)]
            while stack:
                name, done = stack.pop()
                if state.get(name) == 2:
                    continue
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 1:
                    raise SystemExit(f"eco: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                master, pins = instances[name]
                for pin, net in pins.items():
                    if pin in self.library.inputs.get(master, ()):
                        net = alias.get(net, net)
                        driver = self.drivers.get(net)
                        if driver and state.get(driver[0]) != 2:
                            if state.get(driver[0]) == 1:
                                raise SystemExit(f"eco: combinational loop through {driver[0]}")
                            stack.append((driver[0], False))
        self.order = order

    def run(self, values):
        """values: net -> int for free nets; returns every net's value."""
        library = self.library
        instances = self.netlist.instances
        alias = self.alias
        nets = dict(values)
        mask = self.mask
        for name in self.order:
            master, pins = instances[name]
            env = {}
            for pin in library.inputs[master]:
                net = pins.get(pin)
                net = alias.get(net, net)
                if net is None:
                    env[pin] = 0
                elif net not in nets:
                    raise SystemExit(f"eco: no value for net {net} at {name}/{pin}")
                else:
                    env[pin] = nets[net]
            for pin, code in library.functions[master].items():
                if pin in pins:
                    nets[pins[pin]] = eval(code, {}, {"v": env, "m": mask}) & mask
        for left, right in self.netlist.assigns:
            if right in nets:
                nets[left] = nets[right]
        return nets


def random_word(rng, width, share=0.5):
    """A word of random bits, each 1 with the given share."""
    if share == 0.5:
        return rng.getrandbits(width)
    word = 0
    for bit in range(width):
        if rng.random() < share:
            word |= 1 << bit
    return word
