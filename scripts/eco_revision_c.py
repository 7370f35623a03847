#!/usr/bin/env python3
"""Map interface revision C onto the spare cells of the grade's routed top (release 2.1).

Revision C (Interface specification, Revisions) adds opcode 0x04, read and
clear. In the RTL (eco/revision_c.patch) the command unit treats 0x04 as a
status command and restarts its three counters in the cycle that loads the
status beat:

    status_command = opcode == 0x02 || opcode == 0x04
    restart = state == STATUS_LOAD && status_loaded && opcode == 0x04
    counter <= (reset || write_clear) ? 0 : restart ? events : saturated sum

On release 2.0's netlist this is, with nets found by simulation:

1. is_rc = (opcode == 0x04) from the beat register's inverted outputs and
   the net that holds opcode[7:4] == 0; the net that holds opcode[7:2] == 0
   && opcode[1] (0x02 or 0x03) becomes that net OR is_rc at every load, so
   the state machine, command_done and command_error take 0x04 as 0x02;
2. restart_g = restart && !clear from the net of (state == STATUS_LOAD &&
   status_loaded) and the counters' shared clear net (reset or a
   CLEAR_COUNTERS write); the clear net's loads move to clear OR restart_g,
   which zeroes all 48 counter bits in that cycle, and reset wins because
   restart_g is low while clear is high;
3. the seven bits that can take an event in the capture cycle (ERR_ACT[0],
   ERR_FILL[0], OVERFLOW[4:0]) take D | (restart_g & event) at their D pins,
   the event from the inverted output of its source register through an
   inverter. No spare gate stands on the other 41 bits or on the saturating
   carry ahead of the D pins' gates.

Each gate goes onto a free cell of the grade's spare islands, nearest to the
mean place of its inputs' drivers and its loads, and unused inputs keep their
tie. A net longer than --repeat-um from its driver to a load gets an island's
BUFx4 as a repeater when --repeat-um is given. The patched netlist is then
simulated against the netlist that synthesis makes of the patched RTL on the
same random register states, a part of them in reset: every register, clock
gate, macro and block input and every output must agree, or the script fails.
It writes the edits as Tcl for the router's ECO stage and the mapping table.

Usage:
  eco_revision_c.py --old 6_final.v --def 6_final.def --new synth.v
      --liberty LIB_DIR --tcl edits.tcl --report map.rpt [--repeat-um 80]
"""

import argparse
import random
import re
import sys
import zlib

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_netlist as E  # noqa: E402
from eco_revision_b import read_def_places  # noqa: E402

WIDTH = 4096
UNIT = "u_command_unit"
SPARE_PREFIX = "spare_top_"
COUNTERS = [f"error_act[{b}]" for b in range(16)] + [f"error_fill[{b}]" for b in range(16)] + \
    [f"overflow[{b}]" for b in range(16)]

# Registers held half the time at the value (of QN) that lets a status beat load
BIASED = {f"{UNIT}.state[0]$": 1, f"{UNIT}.state[1]$": 0, f"{UNIT}.state[2]$": 1,
          "u_result_collector.res_tvalid$": 1, "u_result_collector.popped[0]$": 1,
          "u_result_collector.popped[1]$": 1, "u_result_collector.popped[2]$": 1}
BIASED = tuple(BIASED.items())

# Gate functions, the island cells that take them, and the pins of the operands in order.
# An operand may sit on two pins (the AO22 as an AO21 repeats its last operand).
CELLS = {
    "AND3": [("and1", ["A", "B", "C"])],
    "AND2": [("and0", ["A", "B"]), ("and1", ["A", "B+C"])],
    "NAND2": [("nand", ["A", "B"])],
    "NOR2": [("nor", ["A", "B"]), ("aoi0", ["A1+A2", "B"]), ("aoi1", ["A1+A2", "B1+B2"])],
    "OR2": [("or0", ["A", "B"]), ("or1", ["A", "B"])],
    "DFF": [("dff", ["D"])],
    "AO21": [("ao2", ["A1", "A2", "B"]), ("ao0", ["A1", "A2", "B1+B2"]), ("ao1", ["A1", "A2", "B1+B2"])],
    "AO22": [("ao0", ["A1", "A2", "B1", "B2"]), ("ao1", ["A1", "A2", "B1", "B2"])],
    "AOI21": [("aoi0", ["A1", "A2", "B"])],
    "INV": [("inv0", ["A"]), ("inv1", ["A"])],
    "BUF": [("buf0", ["A"]), ("buf1", ["A"])],
}


# New cells of the kit for the ECO on every layer: master and input pins in operand order
NEW_CELLS = {
    "AND2": ("AND2x2_ASAP7_75t_R", ["A", "B"]),
    "AND3": ("AND3x1_ASAP7_75t_R", ["A", "B", "C"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "AO21": ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "AO22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "AOI21": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "BUF": ("BUFx4_ASAP7_75t_R", ["A"]),
    "INV": ("INVx1_ASAP7_75t_R", ["A"]),
}


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="routed netlist of release 2.0's top")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for places")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--top", default="gemv_engine")
    parser.add_argument("--tcl", required=True, help="edits for the router's ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeat-um", type=float, default=0.0,
                        help="give a spare net longer than this a BUFx4 repeater (0: none)")
    parser.add_argument("--avoid", action="append", default=[], help="an island not to use")
    parser.add_argument("--cells", choices=["spare", "new"], default="spare",
                        help="map the gates onto spare cells (metal-only), or onto new cells of the kit beside"
                             " their loads (every layer); the register is a spare flop either way")
    parser.add_argument("--fault", choices=["none", "no-reset-gate"], default="none",
                        help="a deliberate fault for the check's own test: no-reset-gate drives the"
                             " restart from the plain restart, so that it beats reset")
    args = parser.parse_args()

    report = []

    def note(text):
        print(f"eco: {text}")
        report.append(text)

    library = E.Library(args.liberty)
    old = E.Netlist.read(args.old, args.top)
    new = E.Netlist.read(args.new, args.top)
    old_sim = E.Simulator(old, library, WIDTH)
    new_sim = E.Simulator(new, library, WIDTH)
    mask = old_sim.mask

    renamed = {}

    # Random register states, the same in both netlists. The opcode byte is mostly
    # 0x02 or 0x04, and in the second set the reset registers are random too.
    def state(sim, seed, random_reset):
        values = {}
        opcode_rng = random.Random(seed)
        opcodes = [opcode_rng.choice([0x02, 0x04, 0x04, 0x01, 0x03, opcode_rng.getrandbits(8)])
                   for _ in range(WIDTH)]
        for net, (inst, pin) in sim.cut_outputs.items():
            inst = renamed.get(inst, inst)
            rng = random.Random(zlib.crc32(f"{seed}/{inst}/{pin}".encode()))
            match = re.match(r"u_ingress\.beat_data\[(\d+)\]\$", inst)
            if match and int(match.group(1)) < 8:
                bit = int(match.group(1))
                word = sum(1 << i for i, code in enumerate(opcodes) if (code >> bit) & 1)
                values[net] = ~word & mask if pin == "QN" else word
            elif re.match(r"u_reset_(pipeline|sync)", inst) and not random_reset:
                values[net] = 0
            elif inst.startswith(tuple(k for k, _ in BIASED)):
                # half the states load a status beat: STATUS_LOAD, no beat offered, none popped
                word = rng.getrandbits(WIDTH)
                chosen = rng.getrandbits(WIDTH)
                held = [held for k, held in BIASED if inst.startswith(k)][0]
                values[net] = (word & ~chosen | (mask if held else 0) & chosen) & mask
            else:
                values[net] = rng.getrandbits(WIDTH)
        for port, direction in sim.netlist.ports.items():
            if direction == "input":
                rng = random.Random(zlib.crc32(f"{seed}/{port}".encode()))
                if port in ("scan_en", "test_mode"):
                    values[port] = 0
                elif port == "rst_n" and not random_reset:
                    values[port] = mask
                else:
                    values[port] = rng.getrandbits(WIDTH)
        return values

    def points(netlist):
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

    def compare(sim_a, values_a, points_a, values_b, points_b, alias_b):
        differ = []
        for point in sorted(set(points_a) & set(points_b)):
            a = values_a.get(sim_a.alias.get(points_a[point], points_a[point]))
            b = values_b.get(alias_b.get(points_b[point], points_b[point]))
            if a is None or b is None:
                differ.append((point, "no value"))
            elif a != b:
                differ.append((point, bin(a ^ b).count("1")))
        return differ

    old_points = points(old)
    new_points = points(new)
    only_new = [p for p in sorted(set(new_points) - set(old_points)) if not p.startswith(f"{UNIT}.read_clear$")]
    only_old = [p for p in sorted(set(old_points) - set(new_points)) if not p.startswith(SPARE_PREFIX)]
    if only_new or only_old:
        fail(f"compare points differ: only in the new netlist {only_new[:5]}, only in the old {only_old[:5]}")
    runs = [(args.seed, False), (args.seed + 1, True)]
    changed = {}
    old_values = None
    for seed, random_reset in runs:
        a = old_sim.run(state(old_sim, seed, random_reset))
        b = new_sim.run(state(new_sim, seed, random_reset))
        if old_values is None:
            old_values = a
        for point, bits in compare(old_sim, a, old_points, b, new_points, new_sim.alias):
            changed[point] = changed.get(point, 0) + (bits if isinstance(bits, int) else 0)
    note(f"{len(old_points)} compare points (registers, clock gates, macros, blocks, outputs); "
         f"{len(changed)} differ between release 2.0's netlist and the patched RTL's:")
    for point in sorted(changed):
        note(f"  {point} ({changed[point]} of {2 * WIDTH} vectors)")

    # Nets of release 2.0's netlist, by signature on the first set of states
    by_signature = {}
    for net, value in old_values.items():
        if not net.startswith(SPARE_PREFIX):
            by_signature.setdefault(value, []).append(net)
    register_nets = {inst: net for net, (inst, pin) in old_sim.cut_outputs.items()}
    places = read_def_places(args.def_file)
    loads = {}
    for inst, (master, pins) in old.instances.items():
        outs = library.outputs.get(master, set())
        for pin, net in pins.items():
            if pin not in outs:
                loads.setdefault(net, []).append((inst, pin))

    def register(prefix):
        names = [i for i in register_nets if i.startswith(prefix + "$")]
        if len(names) != 1:
            fail(f"register {prefix} matches {names}")
        return names[0]

    def value_of(prefix):
        """The register's value (its QN is the complement)."""
        return ~old_values[register_nets[register(prefix)]] & mask

    def driver_place(net):
        driver = old_sim.drivers.get(net) or old_sim.cut_outputs.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][:2]
        return None

    def load_places(net):
        return [places[inst][:2] for inst, pin in loads.get(net, []) if inst in places]

    def carrier(signature, what):
        """The net that holds a function, nearest to its source: a gate's or a register's output."""
        nets = [n for n in by_signature.get(signature & mask, [])
                if n in old_sim.drivers or n in old_sim.cut_outputs]
        if not nets:
            fail(f"no net holds {what}")
        return min(nets, key=lambda n: (len(loads.get(n, [])), n))

    def carrier_near(signature, what, point):
        """The net that holds a function, from the driver nearest to a point."""
        nets = [n for n in by_signature.get(signature & mask, [])
                if (n in old_sim.drivers or n in old_sim.cut_outputs) and driver_place(n)]
        if not nets:
            fail(f"no net holds {what}")
        return min(nets, key=lambda n: (abs(driver_place(n)[0] - point[0]) + abs(driver_place(n)[1] - point[1]), n))

    bits = [value_of(f"u_ingress.beat_data[{k}]") for k in range(8)]
    opcode_low = {k: carrier(~bits[k], f"the complement of opcode bit {k}") for k in (2, 3)}
    low_pair = carrier(bits[0] | bits[1], "opcode[0] | opcode[1]")
    upper_zero = carrier(~(bits[4] | bits[5] | bits[6] | bits[7]), "opcode[7:4] == 0")
    status_pair = ~(bits[2] | bits[3] | bits[4] | bits[5] | bits[6] | bits[7]) & bits[1] & mask
    status_nets = [n for n in by_signature.get(status_pair, []) if n in old_sim.drivers]
    if len(status_nets) != 1:
        fail(f"opcode 0x02 or 0x03 is held by {status_nets}, not by one net")
    if by_signature.get(~status_pair & mask):
        fail(f"the complement of opcode 0x02 or 0x03 is held by {by_signature[~status_pair & mask]}")
    status_net = status_nets[0]
    # the result collector's status load: in STATUS_LOAD (010) or MBIST_LOAD (101), the state's next
    # value tells whether the beat loads, and no other state loads one
    command_state = [value_of(f"{UNIT}.state[{k}]") for k in range(3)]
    state_2 = ~command_state[0] & command_state[1] & ~command_state[2] & mask
    state_5 = command_state[0] & ~command_state[1] & command_state[2] & mask
    state1_next = old_values[old.instances[register(f"{UNIT}.state[1]")][1]["D"]]
    loading = (state_2 & ~state1_next | state_5 & state1_next) & mask
    loading_net = carrier(loading, "the status beat's load")

    # The counters' shared clear: the net whose value 1 zeroes every counter bit, which reset sets,
    # and whose loads reach all 48 D pins through their gates
    reset = ~value_of("u_reset_pipeline.north_rst_n") & mask
    d_nets = {name: old.instances[register(f"{UNIT}.{name}")][1]["D"] for name in COUNTERS}

    def cone(net, depth):
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = old_sim.drivers.get(item)
                if not driver:
                    continue
                master, pins = old.instances[driver[0]]
                for pin, source in pins.items():
                    if pin in library.inputs.get(master, ()) and source not in found:
                        found.add(source)
                        following.append(source)
            frontier = following
        return found

    shared = None
    for name, net in d_nets.items():
        reach = cone(net, 8)
        shared = reach if shared is None else shared & reach
    clear_candidates = []
    for net in sorted(shared or ()):
        value = old_values.get(net)
        if value is None or (reset & ~value) != 0 or net not in old_sim.drivers:
            continue
        if all((old_values[d] & value) == 0 for d in d_nets.values()):
            clear_candidates.append(net)
    roots = [n for n in clear_candidates
             if not old.instances[old_sim.drivers[n][0]][0].startswith(("BUF", "INV", "HB"))]
    if len(roots) != 1:
        fail(f"the counters' clear root is not one net: {roots} of {clear_candidates}")
    clear_net = roots[0]
    # The complement of command_error, which the ERR_ACT increment reads: a read and clear with its
    # last flag is no error in revision C
    address = [value_of(f"u_ingress.beat_data[{k}]") for k in range(8, 16)]
    phase = [value_of(f"u_ingress.phase[{k}]") for k in range(2)]
    last = value_of("u_ingress.beat_last")
    accepted = ~(command_state[0] | command_state[1] | command_state[2]) & ~(phase[0] | phase[1]) \
        & value_of("u_ingress.occupied") & value_of("u_ingress.beat_user[0]") & value_of("u_ingress.beat_user[1]")

    def opcode_is(code, field=bits):
        value = mask
        for k in range(8):
            value &= field[k] if (code >> k) & 1 else ~field[k]
        return value & mask

    write = opcode_is(0x01)
    known = write | opcode_is(0x02) | opcode_is(0x03)
    good_address = opcode_is(0x00, address) | opcode_is(0x01, address)
    command_error = accepted & (~last | (write & ~good_address) | ~known) & mask
    command_ok_net = carrier(~command_error, "the complement of command_error")
    last_net = carrier(last, "the beat's last flag")

    note(f"nets: opcode 0x02 or 0x03 {status_net}, opcode[7:4] == 0 {upper_zero}, "
         f"complements of opcode bits 2 and 3 {opcode_low[2]}, {opcode_low[3]}, opcode[0] | opcode[1] {low_pair}, "
         f"the status beat's load {loading_net}, the counters' clear {clear_net}, "
         f"the complement of command_error {command_ok_net}, the last flag {last_net}")

    # the seven bits in the order that their muxes take the islands' cells, the least slack on release
    # 2.0's top first (runs/revision_c.rst)
    events = {
        "overflow[0]": "u_ingress.u_select.overflow_count[0]",
        "error_act[0]": "u_ingress.act_error",
        "overflow[1]": "u_ingress.u_select.overflow_count[1]",
        "overflow[4]": "u_ingress.u_select.overflow_count[4]",
        "overflow[2]": "u_ingress.u_select.overflow_count[2]",
        "overflow[3]": "u_ingress.u_select.overflow_count[3]",
        "error_fill[0]": "u_control_station.fill_error_out",
    }
    event_low = {}
    for bit, source in events.items():
        flop_place = places[register(f"{UNIT}.{bit}")][:2]
        if args.cells == "new":
            event_low[bit] = carrier_near(~value_of(source), f"the complement of {source}", flop_place)
        else:
            event_low[bit] = carrier(~value_of(source), f"the complement of {source}")

    # The clear's tree: the root, and the nets that inverters and buffers drive from it, with their
    # polarity (True where the net is the clear itself)
    tree = {clear_net: True}
    frontier = [clear_net]
    while frontier:
        following = []
        for net in frontier:
            for inst, pin in loads.get(net, []):
                master, pins = old.instances[inst]
                if master.startswith(("INV", "BUF")):
                    out = pins.get("Y")
                    if out and out not in tree:
                        tree[out] = tree[net] == master.startswith("BUF")
                        following.append(out)
        frontier = following
    root_inverters = [(inst, old.instances[inst][1]["Y"]) for inst, pin in loads.get(clear_net, [])
                      if old.instances[inst][0].startswith("INV")]
    if len(root_inverters) != 2 or len(loads.get(clear_net, [])) != 2:
        fail(f"the clear's root drives {loads.get(clear_net)}, not two inverters")
    # the inverter with one load (a buffer) and the one with the gates' loads
    root_inverters.sort(key=lambda item: len(loads.get(item[1], [])))
    (_, clear_low_one), (_, clear_low_many) = root_inverters
    if len(loads.get(clear_low_one, [])) != 1:
        fail(f"the clear's first inverter drives {loads.get(clear_low_one)}, not one buffer")

    # The seven bits' own gates that read the clear's tree: these keep the clear as it was, since
    # their D pins take the restart through a mux, and the rest of the tree carries the restart
    low_gates = set()
    for bit in events:
        for net in cone(d_nets[bit], 3) | {d_nets[bit]}:
            driver = old_sim.drivers.get(net)
            if driver:
                low_gates.add(driver[0])
    kept = []
    for net in tree:
        if net == clear_net:
            continue
        for inst, pin in loads.get(net, []):
            if inst in low_gates and not old.instances[inst][0].startswith(("INV", "BUF")):
                kept.append((inst, pin, net))
    note(f"the clear's tree: {len(tree)} nets; {len(kept)} pins of the seven bits' gates keep the old clear")

    # The gates, in the order of their inputs: (name, function, inputs). The opcode's decode takes two
    # levels into the state machine's and the error count's nets, and a spare flop keeps it one cycle
    # (read_clear), so that the restart is one gate from the status beat's load. The inverted clear with
    # the restart drives the clear's buffers in place of the root's inverters, and the seven bits
    # select the events at their D pins.
    gates = [
        ("rc_low", "NOR2", [low_pair, opcode_low[2]]),
        ("rc_high", "AND2", [upper_zero, opcode_low[3]]),
        ("rc_high_last", "AND3", [upper_zero, opcode_low[3], last_net]),
        ("rc", "AND2", ["rc_low", "rc_high"]),
        ("read_clear", "DFF", ["rc"]),
        ("read_clear_q", "INV", ["read_clear"]),
        ("status", "AO21", ["rc_low", "rc_high", status_net]),
        ("command_ok", "AO21", ["rc_low", "rc_high_last", command_ok_net]),
        ("load", "BUF", [loading_net]),
        ("clear_low", "AOI21", ["load", "read_clear_q", clear_net]),
        ("clear_low_buffer", "BUF", ["clear_low"]),
        ("restart", "AND2", ["load", "read_clear_q"]),
        ("restart_low", "NAND2", ["load", "read_clear_q"]),
    ]
    muxes = []
    for bit in events:
        tag = bit.replace("[", "").replace("]", "")
        muxes.append((f"d_{tag}", "AO22", ["restart", f"event_{tag}", "restart_low", d_nets[bit]]))
    for bit in events:
        tag = bit.replace("[", "").replace("]", "")
        if args.fault == "no-reset-gate":
            # deliberate fault: the event select leaves the clear out, so that a restart in a
            # reset cycle loads the event
            gates.append((f"event_{tag}", "INV", [event_low[bit]]))
        else:
            gates.append((f"event_{tag}", "NOR2", [event_low[bit], clear_net]))
    gates[gates.index(("restart", "AND2", ["load", "read_clear_q"])):gates.index(("restart", "AND2", ["load", "read_clear_q"]))] = muxes
    # nets whose loads move to a gate's output: the status net, the error count's net and the clear's
    # two inverted nets, whose pins of the seven bits' gates stay; each of the seven D pins moves alone
    moves = {"status": status_net, "command_ok": command_ok_net, "clear_low": clear_low_one,
             "clear_low_buffer": clear_low_many}
    keep_pins = {(inst, pin) for inst, pin, net in kept}
    d_moves = {f"d_{bit.replace('[', '').replace(']', '')}": (register(f"{UNIT}.{bit}"), d_nets[bit])
               for bit in events}
    # the kept pins go to the old clear of their polarity: the root, or its many-load inverter's net
    pin_moves = []
    for inst, pin, net in kept:
        target = clear_net if tree[net] else clear_low_many
        if net != target:
            pin_moves.append((inst, pin, target))
    # the flop's aim: the gates that a D pin's mux takes sit by the flop
    flop_of = {name: flop for name, (flop, d_net) in d_moves.items()}

    # Spare cells by island
    islands = {}
    for inst, (x, y, master) in places.items():
        match = re.match(rf"({SPARE_PREFIX}\d+)_(\w+)$", inst)
        if match and match.group(2) not in ("tiehi", "tielo") and match.group(1) not in args.avoid:
            islands.setdefault(match.group(1), {})[match.group(2)] = (x, y)
    if not islands:
        fail("no spare islands in the DEF")
    taken = set()

    gate_nets = {name for name, _, _ in gates}

    def net_name(name):
        return f"eco_rc_{name}"

    def centre(spots):
        return (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))

    mapped = {}

    def aim_of(name, inputs):
        # a repeater sits by its driver; a gate that replaces a net's driver, and a D pin's mux, by
        # the loads or the flop that they serve
        if name == "load":
            return driver_place(inputs[0])
        if name in moves and name.startswith("clear"):
            return centre(load_places(moves[name]))
        if name in d_moves:
            return places[d_moves[name][0]][:2]
        spots = []
        for net in inputs:
            if net in gate_nets:
                if net in mapped:
                    spots.append(mapped[net]["place"])
            else:
                place = driver_place(net)
                if place:
                    spots.append(place)
        if name in moves:
            spots += load_places(moves[name]) or []
        if name in d_moves:
            flop = d_moves[name][0]
            spots += [places[flop][:2]] * 2
        users = [g for g in gates if name in g[2]]
        for user in users:
            for net in user[2]:
                if net not in gate_nets:
                    place = driver_place(net)
                    if place:
                        spots.append(place)
        return centre(spots)

    for name, function, inputs in gates:
        aim = aim_of(name, inputs)
        if args.cells == "new" and function != "DFF":
            # a new cell of the kit at the aim; an event's gate stands by its mux
            if name.startswith("event_"):
                aim = places[d_moves["d_" + name[len("event_"):]][0]][:2]
            master, pins = NEW_CELLS[function]
            mapped[name] = {"function": function, "inputs": inputs, "island": None, "short": None,
                            "cell": f"eco_rc_{name}_cell", "master": master, "pins": pins, "place": aim,
                            "aim": aim}
            continue
        best = None
        for short, pins in CELLS[function]:
            for island, cells in islands.items():
                if short in cells and (island, short) not in taken:
                    x, y = cells[short]
                    cost = abs(x - aim[0]) + abs(y - aim[1])
                    if best is None or cost < best[0] - 1e-6:
                        best = (cost, island, short, pins, (x, y))
        if best is None:
            fail(f"no free spare cell takes {function} for {name}")
        cost, island, short, pins, place = best
        taken.add((island, short))
        mapped[name] = {"function": function, "inputs": inputs, "island": island, "short": short,
                        "cell": f"{island}_{short}", "master": None, "pins": pins, "place": place, "aim": aim}

    # Repeaters for long spare nets: a BUFx4 of the island nearest the middle of the net
    repeaters = []
    if args.repeat_um > 0:
        for name, function, inputs in gates:
            for index, net in enumerate(inputs):
                source = mapped[net]["place"] if net in gate_nets else driver_place(net)
                if source is None:
                    continue
                here = mapped[name]["place"]
                length = abs(source[0] - here[0]) + abs(source[1] - here[1])
                if length <= args.repeat_um:
                    continue
                middle = ((source[0] + here[0]) / 2, (source[1] + here[1]) / 2)
                best = None
                for short, pins in CELLS["BUF"]:
                    for island, cells in islands.items():
                        if short in cells and (island, short) not in taken:
                            x, y = cells[short]
                            cost = abs(x - middle[0]) + abs(y - middle[1])
                            if best is None or cost < best[0]:
                                best = (cost, island, short, (x, y))
                if best is None:
                    fail(f"no free BUFx4 repeats {net} into {name}")
                taken.add((best[1], best[2]))
                repeater = f"{name}_repeat{index}"
                repeaters.append((repeater, net, name, index, best, length))
                mapped[repeater] = {"function": "BUF", "inputs": [net], "island": best[1], "short": best[2],
                                    "cell": f"{best[1]}_{best[2]}", "master": None, "pins": ["A"],
                                    "place": best[3], "aim": middle}
                inputs[index] = repeater
                gate_nets.add(repeater)

    # Apply the change to the netlist in memory and simulate it against the new netlist
    instances = old.instances

    def resolved(net):
        return net_name(net) if net in gate_nets else net

    for name, gate in mapped.items():
        if name in moves:
            for inst, pin in loads.get(moves[name], []):
                if (inst, pin) not in keep_pins:
                    instances[inst][1][pin] = net_name(name)
    for name, (flop, d_net) in d_moves.items():
        instances[flop][1]["D"] = net_name(name)
    for inst, pin, target in pin_moves:
        instances[inst][1][pin] = target
    edits = []
    added = []
    for name, gate in mapped.items():
        cell = gate["cell"]
        if gate["master"]:
            instances[cell] = [gate["master"], {}]
            added.append((cell, gate["master"], gate["place"]))
        pins = instances[cell][1]
        for operand, pin_text in zip(gate["inputs"], gate["pins"]):
            for pin in pin_text.split("+"):
                pins[pin] = resolved(operand)
                edits.append((cell, pin, resolved(operand)))
        out = "QN" if gate["function"] == "DFF" else "Y"
        pins[out] = net_name(name)
        edits.append((cell, out, net_name(name)))
    # The spare flop stands for the new netlist's read_clear register: it starts from that register's
    # state and its D is compared with that register's
    flop_cell = mapped["read_clear"]["cell"]
    new_flop = [i for i in new.instances if i.startswith(f"{UNIT}.read_clear$")]
    if len(new_flop) != 1:
        fail(f"the patched RTL's netlist has {len(new_flop)} read_clear registers, not one")
    renamed[flop_cell] = new_flop[0]
    patched_sim = E.Simulator(old, library, WIDTH)
    patched_points = points(old)
    patched_points[f"{new_flop[0]}/D"] = patched_points.pop(f"{flop_cell}/D")
    mismatches = []
    for seed, random_reset in runs:
        a = patched_sim.run(state(patched_sim, seed, random_reset))
        b = new_sim.run(state(new_sim, seed, random_reset))
        mismatches += compare(patched_sim, a, patched_points, b, new_points, new_sim.alias)
    if f"{new_flop[0]}/D" not in new_points:
        fail(f"the patched RTL's netlist has no compare point at {new_flop[0]}/D")
    mismatches = [m for m in mismatches if not m[0].startswith(SPARE_PREFIX)]
    if mismatches:
        for point, bits in mismatches[:20]:
            note(f"  still differs: {point} ({bits})")
        fail(f"the patched netlist differs from the patched RTL's at {len(mismatches)} compare points")
    note(f"PASS the patched netlist equals the patched RTL's at every compare point on {2 * WIDTH} "
         f"random states, half of them with the reset registers at random")

    # The edits and the mapping table
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_revision_c.py: interface revision C on the spare cells\n")
        for name in mapped:
            handle.write(f"eco_spare::new_net {net_name(name)}\n")
        for cell, master, (x, y) in added:
            handle.write(f"eco_spare::add_cell {cell} {master} {x:.3f} {y:.3f}\n")
        for name, net in moves.items():
            if any(inst_pin in keep_pins for inst_pin in loads.get(net, [])):
                for inst, pin in loads.get(net, []):
                    if (inst, pin) not in keep_pins:
                        handle.write(f"eco_spare::move_pin {{{inst}}} {pin} {net_name(name)}\n")
            else:
                handle.write(f"eco_spare::move_loads {net} {net_name(name)}\n")
        for inst, pin, target in pin_moves:
            handle.write(f"eco_spare::move_pin {{{inst}}} {pin} {target}\n")
        for name, (flop, d_net) in d_moves.items():
            handle.write(f"eco_spare::move_pin {{{flop}}} D {net_name(name)}\n")
        for cell, pin, net in edits:
            handle.write(f"eco_spare::connect {cell} {pin} {net}\n")
        handle.write(f"eco_spare::expect {len(mapped)} {len(changed)}\n")

    lines = ["Revision C on the spare cells of release 2.0's top", "",
             "Function, spare cell, island, distance (um, Manhattan, from the mean place of the gate's"
             " drivers and loads to the cell), nets broken and joined", ""]
    lines.append(f"{'gate':<16} {'function':<6} {'cell':<22} {'island or master':<20} {'distance':>8}  inputs -> output")
    for name, gate in mapped.items():
        cell = gate["cell"]
        distance = abs(gate["place"][0] - gate["aim"][0]) + abs(gate["place"][1] - gate["aim"][1])
        joins = ", ".join(resolved(n) for n in gate["inputs"])
        breaks = ""
        if name in moves:
            breaks = f"; loads of {moves[name]} move to it"
        if name in d_moves:
            breaks = f"; {d_moves[name][0]}/D leaves {d_moves[name][1]} for it"
        lines.append(f"{name:<16} {gate['function']:<6} {cell:<22} {gate['island'] or gate['master']:<20} {distance:8.1f}  "
                     f"{joins} -> {net_name(name)}{breaks}")
    for repeater, net, user, index, best, length in repeaters:
        lines.append(f"repeater {repeater}: {net} into {user} over {length:.1f} um")
    used = {}
    for gate in mapped.values():
        if gate["island"]:
            used.setdefault(gate["island"], []).append(gate["short"])
    lines += ["", "Cells used by island:"]
    for island in sorted(used):
        lines.append(f"  {island}: {len(used[island])} ({', '.join(sorted(used[island]))})")
    lines += ["", "Compare points that the change reaches:"] + [f"  {p}" for p in sorted(changed)] + [""] + report
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    note(f"{len(mapped) - len(added)} spare cells in {len(used)} islands, {len(added)} new cells, "
         f"{len(repeaters)} repeaters; table in {args.report}")


if __name__ == "__main__":
    main()
