"""Gate-level netlists for the functional ECOs"""

import glob
import gzip
import os
import random
import re
import sys
import zlib

WIDTH = 4096
SPARE_PREFIX = "spare_top_"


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


# Cells of a submodule take its instance path and a '/' before their names, as in the router's netlist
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
    """Bit-parallel simulation of a flat netlist's combinational logic.

    Each net holds an integer whose bits are independent vectors. Registers, clock gates, SRAM
    macros and hardened blocks are cut points, and their outputs are free.
    """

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


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


class Log:
    """Progress lines, printed as they come and kept for the report."""

    def __init__(self):
        self.lines = []

    def note(self, text):
        print(f"eco: {text}")
        self.lines.append(text)


def read_netlists(args, width=WIDTH):
    """The kit, the routed netlist of the start and the netlist of the patched RTL, with their simulators."""
    library = Library(args.liberty)
    old = Netlist.read(args.old, args.top)
    new = Netlist.read(args.new, args.top)
    return library, old, new, Simulator(old, library, width), Simulator(new, library, width)


def read_def_places(path):
    """Instance -> (x, y) in microns, and the spare cells by island."""
    places = {}
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                    match.group(2))
    if not places:
        fail(f"no placed components in {path}")
    return places


def spare_islands(places, skip, avoid=()):
    """Places of the spare cells by island and short name, without the skipped cells and islands."""
    islands = {}
    for inst, (x, y, master) in places.items():
        match = re.match(rf"({SPARE_PREFIX}\d+)_(\w+)$", inst)
        if match and match.group(2) not in skip and match.group(1) not in avoid:
            islands.setdefault(match.group(1), {})[match.group(2)] = (x, y)
    if not islands:
        fail("no spare islands in the DEF")
    return islands


def centre(spots):
    return (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))


def random_state(sim, seed, random_reset=False, special=None, rename=None):
    """Random values of a netlist's free nets, keyed by instance, pin and port so that two
    netlists get the same values.

    special(inst, pin, rng) may give a register's value or None. The scan inputs are off, and
    unless random_reset is set the reset pipeline's registers hold their inactive value (rst_n
    high, so QN low), so that functions are compared outside reset.
    """
    values = {}
    for net, (inst, pin) in sim.cut_outputs.items():
        if rename:
            inst = rename.get(inst, inst)
        rng = random.Random(zlib.crc32(f"{seed}/{inst}/{pin}".encode()))
        value = special(inst, pin, rng) if special else None
        if value is not None:
            values[net] = value
        elif re.match(r"u_reset_(pipeline|sync)", inst) and not random_reset:
            values[net] = 0
        else:
            values[net] = rng.getrandbits(sim.width)
    for port, direction in sim.netlist.ports.items():
        if direction == "input":
            rng = random.Random(zlib.crc32(f"{seed}/{port}".encode()))
            if port in ("scan_en", "test_mode"):
                values[port] = 0
            elif port == "rst_n" and not random_reset:
                values[port] = sim.mask
            else:
                values[port] = rng.getrandbits(sim.width)
    return values


def compare_points(netlist, library):
    """Point -> net: the data inputs of registers, clock gates, macros and blocks, and the outputs."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        outs = library.outputs.get(master)
        cut = master in library.sequential or outs is None or not library.functions.get(master)
        if not cut:
            continue
        for pin, net in pins.items():
            if outs is not None and pin in outs:
                continue
            if pin in ("CLK", "SI", "SE") and master.startswith(("SDF", "DFF")):
                continue
            if pin == "CLK":
                continue
            found[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[port] = port
    return found


def compare(sim_a, values_a, points_a, sim_b, values_b, points_b):
    """The points of both netlists whose values differ, with the number of vectors that differ."""
    differ = []
    for point in sorted(set(points_a) & set(points_b)):
        a = values_a.get(sim_a.alias.get(points_a[point], points_a[point]))
        b = values_b.get(sim_b.alias.get(points_b[point], points_b[point]))
        if a is None or b is None:
            differ.append((point, "no value"))
        elif a != b:
            differ.append((point, bin(a ^ b).count("1")))
    return differ


class Start:
    """The routed netlist that an ECO starts from, with the values of one simulation."""

    def __init__(self, netlist, sim, values, library):
        self.netlist = netlist
        self.sim = sim
        self.values = values
        self.mask = sim.mask
        self.places = {}
        self.registers = {inst: net for net, (inst, pin) in sim.cut_outputs.items()}
        self.by_signature = {}
        for net, value in values.items():
            if not net.startswith(SPARE_PREFIX):
                self.by_signature.setdefault(value, []).append(net)
        self.loads = {}
        for inst, (master, pins) in netlist.instances.items():
            outs = library.outputs.get(master, set())
            for pin, net in pins.items():
                if pin not in outs:
                    self.loads.setdefault(net, []).append((inst, pin))

    def register(self, prefix, bare=False):
        """The one register instance of a name; bare also takes the name without a suffix."""
        names = [i for i in self.registers if i.startswith(prefix + "$") or bare and i == prefix]
        if len(names) != 1:
            fail(f"register {prefix} matches {names}")
        return names[0]

    def value_of(self, prefix, bare=False):
        """The register's value (its QN is the complement)."""
        return ~self.values[self.registers[self.register(prefix, bare)]] & self.mask

    def nets_with(self, signature):
        return list(self.by_signature.get(signature & self.mask, []))

    def drivable(self, net):
        """A net that a gate or register drives (not a port or a tie)."""
        return net in self.sim.drivers or net in self.sim.cut_outputs

    def driver_place(self, net):
        driver = self.sim.drivers.get(net) or self.sim.cut_outputs.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]][:2]
        return None

    def load_places(self, net):
        return [self.places[inst][:2] for inst, pin in self.loads.get(net, []) if inst in self.places]
