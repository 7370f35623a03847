#!/usr/bin/env python3
"""Map interface revision C onto the spare cells of the grade's routed top (release 2.1)."""

import argparse
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_netlist as E  # noqa: E402
from eco_netlist import fail  # noqa: E402

UNIT = "u_command_unit"
COUNTERS = [f"error_act[{b}]" for b in range(16)] + [f"error_fill[{b}]" for b in range(16)] + \
    [f"overflow[{b}]" for b in range(16)]

# Registers held half the time at the value (of QN) that lets a status beat load
BIASED = {f"{UNIT}.state[0]$": 1, f"{UNIT}.state[1]$": 0, f"{UNIT}.state[2]$": 1,
          "u_result_collector.res_tvalid$": 1, "u_result_collector.popped[0]$": 1,
          "u_result_collector.popped[1]$": 1, "u_result_collector.popped[2]$": 1}
BIASED = tuple(BIASED.items())

# The seven counter bits that can take an event in the capture cycle, with the register of the
# event, in the order that their muxes take the islands' cells: the least slack on release 2.0's
# top first (runs/revision_c.rst)
EVENTS = {
    "overflow[0]": "u_ingress.u_select.overflow_count[0]",
    "error_act[0]": "u_ingress.act_error",
    "overflow[1]": "u_ingress.u_select.overflow_count[1]",
    "overflow[4]": "u_ingress.u_select.overflow_count[4]",
    "overflow[2]": "u_ingress.u_select.overflow_count[2]",
    "overflow[3]": "u_ingress.u_select.overflow_count[3]",
    "error_fill[0]": "u_control_station.fill_error_out",
}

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


def parse_args():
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
    return parser.parse_args()


def state(sim, seed, random_reset, renamed):
    """Random register states, the same in both netlists, with the opcode byte mostly 0x02 or 0x04."""
    mask = sim.mask
    opcode_rng = random.Random(seed)
    opcodes = [opcode_rng.choice([0x02, 0x04, 0x04, 0x01, 0x03, opcode_rng.getrandbits(8)])
               for _ in range(E.WIDTH)]

    def special(inst, pin, rng):
        match = re.match(r"u_ingress\.beat_data\[(\d+)\]\$", inst)
        if match and int(match.group(1)) < 8:
            bit = int(match.group(1))
            word = sum(1 << i for i, code in enumerate(opcodes) if (code >> bit) & 1)
            return ~word & mask if pin == "QN" else word
        if inst.startswith(tuple(k for k, _ in BIASED)):
            # half the states load a status beat: STATUS_LOAD, no beat offered, none popped
            word = rng.getrandbits(E.WIDTH)
            chosen = rng.getrandbits(E.WIDTH)
            held = [held for k, held in BIASED if inst.startswith(k)][0]
            return (word & ~chosen | (mask if held else 0) & chosen) & mask
        return None
    return E.random_state(sim, seed, random_reset, special, renamed)


def runs(seed):
    """Seeds of the simulations, the second with the reset registers at random."""
    return [(seed, False), (seed + 1, True)]


def find_change(log, library, old, new, old_sim, new_sim, seed):
    """Simulate both netlists on the same states and count, by compare point, the vectors that differ."""
    old_points = E.compare_points(old, library)
    new_points = E.compare_points(new, library)
    only_new = [p for p in sorted(set(new_points) - set(old_points)) if not p.startswith(f"{UNIT}.read_clear$")]
    only_old = [p for p in sorted(set(old_points) - set(new_points)) if not p.startswith(E.SPARE_PREFIX)]
    if only_new or only_old:
        fail(f"compare points differ: only in the new netlist {only_new[:5]}, only in the old {only_old[:5]}")
    changed = {}
    old_values = None
    for seed, random_reset in runs(seed):
        a = old_sim.run(state(old_sim, seed, random_reset, {}))
        b = new_sim.run(state(new_sim, seed, random_reset, {}))
        if old_values is None:
            old_values = a
        for point, bits in E.compare(old_sim, a, old_points, new_sim, b, new_points):
            changed[point] = changed.get(point, 0) + (bits if isinstance(bits, int) else 0)
    log.note(f"{len(old_points)} compare points (registers, clock gates, macros, blocks, outputs); "
             f"{len(changed)} differ between release 2.0's netlist and the patched RTL's:")
    for point in sorted(changed):
        log.note(f"  {point} ({changed[point]} of {2 * E.WIDTH} vectors)")
    return old_values, new_points, changed


def carrier(start, signature, what):
    """The net that holds a function, nearest to its source: a gate's or a register's output."""
    nets = [n for n in start.nets_with(signature) if start.drivable(n)]
    if not nets:
        fail(f"no net holds {what}")
    return min(nets, key=lambda n: (len(start.loads.get(n, [])), n))


def carrier_near(start, signature, what, point):
    """The net that holds a function, from the driver nearest to a point."""
    nets = [n for n in start.nets_with(signature) if start.drivable(n) and start.driver_place(n)]
    if not nets:
        fail(f"no net holds {what}")

    def distance(net):
        place = start.driver_place(net)
        return abs(place[0] - point[0]) + abs(place[1] - point[1])
    return min(nets, key=lambda n: (distance(n), n))


def opcode_is(code, field, mask):
    value = mask
    for k in range(8):
        value &= field[k] if (code >> k) & 1 else ~field[k]
    return value & mask


def cone(start, library, net, depth):
    """The nets within depth gates of a net's inputs."""
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            driver = start.sim.drivers.get(item)
            if not driver:
                continue
            master, pins = start.netlist.instances[driver[0]]
            for pin, source in pins.items():
                if pin in library.inputs.get(master, ()) and source not in found:
                    found.add(source)
                    following.append(source)
        frontier = following
    return found


def find_nets(log, start, library):
    """The nets of release 2.0's netlist that the change reads or replaces, found by their values."""
    mask = start.mask
    nets = {}
    old = start.netlist

    # find the opcode's decode
    bits = [start.value_of(f"u_ingress.beat_data[{k}]") for k in range(8)]
    nets["opcode_low"] = {k: carrier(start, ~bits[k], f"the complement of opcode bit {k}") for k in (2, 3)}
    nets["low_pair"] = carrier(start, bits[0] | bits[1], "opcode[0] | opcode[1]")
    nets["upper_zero"] = carrier(start, ~(bits[4] | bits[5] | bits[6] | bits[7]), "opcode[7:4] == 0")
    status_pair = ~(bits[2] | bits[3] | bits[4] | bits[5] | bits[6] | bits[7]) & bits[1] & mask
    status_nets = [n for n in start.nets_with(status_pair) if n in start.sim.drivers]
    if len(status_nets) != 1:
        fail(f"opcode 0x02 or 0x03 is held by {status_nets}, not by one net")
    if start.nets_with(~status_pair):
        fail(f"the complement of opcode 0x02 or 0x03 is held by {start.nets_with(~status_pair)}")
    nets["status"] = status_nets[0]

    # find the result collector's status load: in STATUS_LOAD (010) or MBIST_LOAD (101), the state's
    # next value tells whether the beat loads, and no other state loads one
    command_state = [start.value_of(f"{UNIT}.state[{k}]") for k in range(3)]
    state_2 = ~command_state[0] & command_state[1] & ~command_state[2] & mask
    state_5 = command_state[0] & ~command_state[1] & command_state[2] & mask
    state1_next = start.values[old.instances[start.register(f"{UNIT}.state[1]")][1]["D"]]
    loading = (state_2 & ~state1_next | state_5 & state1_next) & mask
    nets["loading"] = carrier(start, loading, "the status beat's load")

    # find the counters' shared clear: the net whose value 1 zeroes every counter bit, which reset
    # sets, and whose loads reach all 48 D pins through their gates
    reset = ~start.value_of("u_reset_pipeline.north_rst_n") & mask
    d_nets = {name: old.instances[start.register(f"{UNIT}.{name}")][1]["D"] for name in COUNTERS}
    shared = None
    for name, net in d_nets.items():
        reach = cone(start, library, net, 8)
        shared = reach if shared is None else shared & reach
    clear_candidates = []
    for net in sorted(shared or ()):
        value = start.values.get(net)
        if value is None or (reset & ~value) != 0 or net not in start.sim.drivers:
            continue
        if all((start.values[d] & value) == 0 for d in d_nets.values()):
            clear_candidates.append(net)
    roots = [n for n in clear_candidates
             if not old.instances[start.sim.drivers[n][0]][0].startswith(("BUF", "INV", "HB"))]
    if len(roots) != 1:
        fail(f"the counters' clear root is not one net: {roots} of {clear_candidates}")
    nets["clear"] = roots[0]
    nets["d"] = d_nets

    # find the complement of command_error, which the ERR_ACT increment reads: a read and clear
    # with its last flag is no error in revision C
    address = [start.value_of(f"u_ingress.beat_data[{k}]") for k in range(8, 16)]
    phase = [start.value_of(f"u_ingress.phase[{k}]") for k in range(2)]
    last = start.value_of("u_ingress.beat_last")
    accepted = ~(command_state[0] | command_state[1] | command_state[2]) & ~(phase[0] | phase[1]) \
        & start.value_of("u_ingress.occupied") & start.value_of("u_ingress.beat_user[0]") \
        & start.value_of("u_ingress.beat_user[1]")
    write = opcode_is(0x01, bits, mask)
    known = write | opcode_is(0x02, bits, mask) | opcode_is(0x03, bits, mask)
    good_address = opcode_is(0x00, address, mask) | opcode_is(0x01, address, mask)
    command_error = accepted & (~last | (write & ~good_address) | ~known) & mask
    nets["command_ok"] = carrier(start, ~command_error, "the complement of command_error")
    nets["last"] = carrier(start, last, "the beat's last flag")

    log.note(f"nets: opcode 0x02 or 0x03 {nets['status']}, opcode[7:4] == 0 {nets['upper_zero']}, "
             f"complements of opcode bits 2 and 3 {nets['opcode_low'][2]}, {nets['opcode_low'][3]}, "
             f"opcode[0] | opcode[1] {nets['low_pair']}, the status beat's load {nets['loading']}, "
             f"the counters' clear {nets['clear']}, the complement of command_error {nets['command_ok']}, "
             f"the last flag {nets['last']}")
    return nets


def find_events(start, cells):
    """The complement of each event, from its source register's inverted output."""
    event_low = {}
    for bit, source in EVENTS.items():
        flop_place = start.places[start.register(f"{UNIT}.{bit}")][:2]
        if cells == "new":
            event_low[bit] = carrier_near(start, ~start.value_of(source), f"the complement of {source}", flop_place)
        else:
            event_low[bit] = carrier(start, ~start.value_of(source), f"the complement of {source}")
    return event_low


def find_clear_tree(log, start, library, nets):
    """The clear's tree, its root's two inverters, and the pins of the seven bits' gates that read it."""
    old = start.netlist
    loads = start.loads
    clear_net = nets["clear"]

    # follow the inverters and buffers from the root, with each net's polarity (True where the net
    # is the clear itself)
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

    # split the root's inverters into the one with one load (a buffer) and the one with the gates' loads
    root_inverters = [(inst, old.instances[inst][1]["Y"]) for inst, pin in loads.get(clear_net, [])
                      if old.instances[inst][0].startswith("INV")]
    if len(root_inverters) != 2 or len(loads.get(clear_net, [])) != 2:
        fail(f"the clear's root drives {loads.get(clear_net)}, not two inverters")
    root_inverters.sort(key=lambda item: len(loads.get(item[1], [])))
    (_, clear_low_one), (_, clear_low_many) = root_inverters
    if len(loads.get(clear_low_one, [])) != 1:
        fail(f"the clear's first inverter drives {loads.get(clear_low_one)}, not one buffer")

    # The seven bits' own gates that read the clear's tree keep the clear as it was, since their D
    # pins take the restart through a mux, and the rest of the tree carries the restart.
    low_gates = set()
    for bit in EVENTS:
        for net in cone(start, library, nets["d"][bit], 3) | {nets["d"][bit]}:
            driver = start.sim.drivers.get(net)
            if driver:
                low_gates.add(driver[0])
    kept = []
    for net in tree:
        if net == clear_net:
            continue
        for inst, pin in loads.get(net, []):
            if inst in low_gates and not old.instances[inst][0].startswith(("INV", "BUF")):
                kept.append((inst, pin, net))
    log.note(f"the clear's tree: {len(tree)} nets; {len(kept)} pins of the seven bits' gates keep the old clear")
    return tree, clear_low_one, clear_low_many, kept


def net_name(name):
    return f"eco_rc_{name}"


def bit_tag(bit):
    return bit.replace("[", "").replace("]", "")


class Change:
    """The change as gates on release 2.0's netlist, and the loads that move to them.

    Revision C adds opcode 0x04, read and clear, which the command unit treats as a status command
    and which restarts the three counters in the cycle that loads the status beat:

    1. is_rc = (opcode == 0x04) is ORed into the net of opcode 0x02 or 0x03 at every load, so that
       the state machine, command_done and command_error take 0x04 as 0x02;
    2. the clear's loads move to clear | (restart & !clear), which zeroes all 48 counter bits in
       that cycle, and reset wins because the restart is low while the clear is high;
    3. the seven bits that can take an event in that cycle take D | (restart & event) at their D
       pins. No gate stands on the other 41 bits or on the saturating carry.

    The gates are (name, function, inputs), in the order of their inputs. The opcode's decode takes
    two levels into the state machine's and the error count's nets, and a spare flop keeps it one
    cycle (read_clear), so that the restart is one gate from the status beat's load.
    """

    def __init__(self, start, nets, event_low, tree, clear_low_one, clear_low_many, kept, fault):
        opcode_low = nets["opcode_low"]
        clear_net = nets["clear"]
        d_nets = nets["d"]
        self.gates = [
            ("rc_low", "NOR2", [nets["low_pair"], opcode_low[2]]),
            ("rc_high", "AND2", [nets["upper_zero"], opcode_low[3]]),
            ("rc_high_last", "AND3", [nets["upper_zero"], opcode_low[3], nets["last"]]),
            ("rc", "AND2", ["rc_low", "rc_high"]),
            ("read_clear", "DFF", ["rc"]),
            ("read_clear_q", "INV", ["read_clear"]),
            ("status", "AO21", ["rc_low", "rc_high", nets["status"]]),
            ("command_ok", "AO21", ["rc_low", "rc_high_last", nets["command_ok"]]),
            ("load", "BUF", [nets["loading"]]),
            ("clear_low", "AOI21", ["load", "read_clear_q", clear_net]),
            ("clear_low_buffer", "BUF", ["clear_low"]),
            ("restart", "AND2", ["load", "read_clear_q"]),
            ("restart_low", "NAND2", ["load", "read_clear_q"]),
        ]

        # add the seven D pins' muxes ahead of the restart, and the events that they select
        muxes = []
        for bit in EVENTS:
            tag = bit_tag(bit)
            muxes.append((f"d_{tag}", "AO22", ["restart", f"event_{tag}", "restart_low", d_nets[bit]]))
        for bit in EVENTS:
            tag = bit_tag(bit)
            if fault == "no-reset-gate":
                # deliberate fault: the event select leaves the clear out, so that a restart in a
                # reset cycle loads the event
                self.gates.append((f"event_{tag}", "INV", [event_low[bit]]))
            else:
                self.gates.append((f"event_{tag}", "NOR2", [event_low[bit], clear_net]))
        restart = self.gates.index(("restart", "AND2", ["load", "read_clear_q"]))
        self.gates[restart:restart] = muxes

        # Move the loads of the status net, the error count's net and the clear's two inverted nets,
        # apart from the pins of the seven bits' gates, to the gates' outputs. Each of the seven D
        # pins moves alone.
        self.moves = {"status": nets["status"], "command_ok": nets["command_ok"], "clear_low": clear_low_one,
                      "clear_low_buffer": clear_low_many}
        self.keep_pins = {(inst, pin) for inst, pin, net in kept}
        self.d_moves = {f"d_{bit_tag(bit)}": (start.register(f"{UNIT}.{bit}"), d_nets[bit]) for bit in EVENTS}

        # return the kept pins to the old clear of their polarity: the root, or its many-load inverter's net
        self.pin_moves = []
        for inst, pin, net in kept:
            target = clear_net if tree[net] else clear_low_many
            if net != target:
                self.pin_moves.append((inst, pin, target))
        self.gate_nets = {name for name, _, _ in self.gates}

    def resolved(self, net):
        return net_name(net) if net in self.gate_nets else net


def aim_of(start, change, mapped, name, inputs):
    """Where a gate should sit.

    A repeater sits by its driver, and a gate that replaces a net's driver, or a D pin's mux, by
    the loads or the flop that it serves. Any other gate sits at the mean place of its inputs'
    drivers, its users' other drivers and the loads that it takes.
    """
    if name == "load":
        return start.driver_place(inputs[0])
    if name in change.moves and name.startswith("clear"):
        return E.centre(start.load_places(change.moves[name]))
    if name in change.d_moves:
        return start.places[change.d_moves[name][0]][:2]
    spots = []
    for net in inputs:
        if net in change.gate_nets:
            if net in mapped:
                spots.append(mapped[net]["place"])
        else:
            place = start.driver_place(net)
            if place:
                spots.append(place)
    if name in change.moves:
        spots += start.load_places(change.moves[name]) or []
    users = [g for g in change.gates if name in g[2]]
    for user in users:
        for net in user[2]:
            if net not in change.gate_nets:
                place = start.driver_place(net)
                if place:
                    spots.append(place)
    return E.centre(spots)


def map_gates(start, change, islands, taken, cells):
    """Each gate on the free spare cell nearest to its aim, or with --cells new on a new cell of the kit."""
    mapped = {}
    for name, function, inputs in change.gates:
        aim = aim_of(start, change, mapped, name, inputs)
        if cells == "new" and function != "DFF":
            # an event's gate stands by its mux
            if name.startswith("event_"):
                aim = start.places[change.d_moves["d_" + name[len("event_"):]][0]][:2]
            master, pins = NEW_CELLS[function]
            mapped[name] = {"function": function, "inputs": inputs, "island": None, "short": None,
                            "cell": f"eco_rc_{name}_cell", "master": master, "pins": pins, "place": aim,
                            "aim": aim}
            continue
        best = None
        for short, pins in CELLS[function]:
            for island, spots in islands.items():
                if short in spots and (island, short) not in taken:
                    x, y = spots[short]
                    cost = abs(x - aim[0]) + abs(y - aim[1])
                    if best is None or cost < best[0] - 1e-6:
                        best = (cost, island, short, pins, (x, y))
        if best is None:
            fail(f"no free spare cell takes {function} for {name}")
        cost, island, short, pins, place = best
        taken.add((island, short))
        mapped[name] = {"function": function, "inputs": inputs, "island": island, "short": short,
                        "cell": f"{island}_{short}", "master": None, "pins": pins, "place": place, "aim": aim}
    return mapped


def add_repeaters(start, change, islands, taken, mapped, repeat_um):
    """A BUFx4 of the island nearest the middle of every spare net longer than repeat_um.

    The repeater takes the place of the net among the gate's inputs, in the gate list and in the
    mapping, which share that list.
    """
    repeaters = []
    if repeat_um <= 0:
        return repeaters
    for name, function, inputs in change.gates:
        for index, net in enumerate(inputs):
            source = mapped[net]["place"] if net in change.gate_nets else start.driver_place(net)
            if source is None:
                continue
            here = mapped[name]["place"]
            length = abs(source[0] - here[0]) + abs(source[1] - here[1])
            if length <= repeat_um:
                continue
            middle = ((source[0] + here[0]) / 2, (source[1] + here[1]) / 2)
            best = None
            for short, pins in CELLS["BUF"]:
                for island, spots in islands.items():
                    if short in spots and (island, short) not in taken:
                        x, y = spots[short]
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
            change.gate_nets.add(repeater)
    return repeaters


def apply_change(start, change, mapped):
    """Patch the start's netlist in place; return the pin connections and the new cells."""
    instances = start.netlist.instances
    for name, gate in mapped.items():
        if name in change.moves:
            for inst, pin in start.loads.get(change.moves[name], []):
                if (inst, pin) not in change.keep_pins:
                    instances[inst][1][pin] = net_name(name)
    for name, (flop, d_net) in change.d_moves.items():
        instances[flop][1]["D"] = net_name(name)
    for inst, pin, target in change.pin_moves:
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
                pins[pin] = change.resolved(operand)
                edits.append((cell, pin, change.resolved(operand)))
        out = "QN" if gate["function"] == "DFF" else "Y"
        pins[out] = net_name(name)
        edits.append((cell, out, net_name(name)))
    return edits, added


def check_patched(log, library, patched, new, new_sim, new_points, mapped, seed):
    """Simulate the patched netlist against the new one.

    The spare flop stands for the new netlist's read_clear register: it starts from that
    register's state and its D is compared with that register's.
    """
    flop_cell = mapped["read_clear"]["cell"]
    new_flop = [i for i in new.instances if i.startswith(f"{UNIT}.read_clear$")]
    if len(new_flop) != 1:
        fail(f"the patched RTL's netlist has {len(new_flop)} read_clear registers, not one")
    renamed = {flop_cell: new_flop[0]}
    patched_sim = E.Simulator(patched, library, E.WIDTH)
    patched_points = E.compare_points(patched, library)
    patched_points[f"{new_flop[0]}/D"] = patched_points.pop(f"{flop_cell}/D")
    mismatches = []
    for seed, random_reset in runs(seed):
        a = patched_sim.run(state(patched_sim, seed, random_reset, renamed))
        b = new_sim.run(state(new_sim, seed, random_reset, renamed))
        mismatches += E.compare(patched_sim, a, patched_points, new_sim, b, new_points)
    if f"{new_flop[0]}/D" not in new_points:
        fail(f"the patched RTL's netlist has no compare point at {new_flop[0]}/D")
    mismatches = [m for m in mismatches if not m[0].startswith(E.SPARE_PREFIX)]
    if mismatches:
        for point, bits in mismatches[:20]:
            log.note(f"  still differs: {point} ({bits})")
        fail(f"the patched netlist differs from the patched RTL's at {len(mismatches)} compare points")
    log.note(f"PASS the patched netlist equals the patched RTL's at every compare point on {2 * E.WIDTH} "
             f"random states, half of them with the reset registers at random")


def write_edits(path, start, change, mapped, edits, added, changed):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_revision_c.py: interface revision C on the spare cells\n")
        for name in mapped:
            handle.write(f"eco_spare::new_net {net_name(name)}\n")
        for cell, master, (x, y) in added:
            handle.write(f"eco_spare::add_cell {cell} {master} {x:.3f} {y:.3f}\n")
        for name, net in change.moves.items():
            loads = start.loads.get(net, [])
            if any(inst_pin in change.keep_pins for inst_pin in loads):
                for inst, pin in loads:
                    if (inst, pin) not in change.keep_pins:
                        handle.write(f"eco_spare::move_pin {{{inst}}} {pin} {net_name(name)}\n")
            else:
                handle.write(f"eco_spare::move_loads {net} {net_name(name)}\n")
        for inst, pin, target in change.pin_moves:
            handle.write(f"eco_spare::move_pin {{{inst}}} {pin} {target}\n")
        for name, (flop, d_net) in change.d_moves.items():
            handle.write(f"eco_spare::move_pin {{{flop}}} D {net_name(name)}\n")
        for cell, pin, net in edits:
            handle.write(f"eco_spare::connect {cell} {pin} {net}\n")
        handle.write(f"eco_spare::expect {len(mapped)} {len(changed)}\n")


def write_report(path, log, change, mapped, repeaters, changed):
    """The mapping table, the cells used by island, the points that the change reaches and the log.

    Returns the cells used by island.
    """
    lines = ["Revision C on the spare cells of release 2.0's top", "",
             "Function, spare cell, island, distance (um, Manhattan, from the mean place of the gate's"
             " drivers and loads to the cell), nets broken and joined", ""]
    lines.append(f"{'gate':<16} {'function':<6} {'cell':<22} {'island or master':<20} {'distance':>8}  inputs -> output")
    for name, gate in mapped.items():
        cell = gate["cell"]
        distance = abs(gate["place"][0] - gate["aim"][0]) + abs(gate["place"][1] - gate["aim"][1])
        joins = ", ".join(change.resolved(n) for n in gate["inputs"])
        breaks = ""
        if name in change.moves:
            breaks = f"; loads of {change.moves[name]} move to it"
        if name in change.d_moves:
            breaks = f"; {change.d_moves[name][0]}/D leaves {change.d_moves[name][1]} for it"
        lines.append(f"{name:<16} {gate['function']:<6} {cell:<22} {gate['island'] or gate['master']:<20} "
                     f"{distance:8.1f}  {joins} -> {net_name(name)}{breaks}")
    for repeater, net, user, index, best, length in repeaters:
        lines.append(f"repeater {repeater}: {net} into {user} over {length:.1f} um")
    used = {}
    for gate in mapped.values():
        if gate["island"]:
            used.setdefault(gate["island"], []).append(gate["short"])
    lines += ["", "Cells used by island:"]
    for island in sorted(used):
        lines.append(f"  {island}: {len(used[island])} ({', '.join(sorted(used[island]))})")
    lines += ["", "Compare points that the change reaches:"] + [f"  {p}" for p in sorted(changed)] + [""] + log.lines
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return used


def main():
    args = parse_args()
    log = E.Log()

    # read and compare the netlists
    library, old, new, old_sim, new_sim = E.read_netlists(args)
    old_values, new_points, changed = find_change(log, library, old, new, old_sim, new_sim, args.seed)
    start = E.Start(old, old_sim, old_values, library)
    start.places = E.read_def_places(args.def_file)

    # find the nets of the change
    nets = find_nets(log, start, library)
    event_low = find_events(start, args.cells)
    tree, clear_low_one, clear_low_many, kept = find_clear_tree(log, start, library, nets)
    change = Change(start, nets, event_low, tree, clear_low_one, clear_low_many, kept, args.fault)

    # map the gates onto cells
    islands = E.spare_islands(start.places, ("tiehi", "tielo"), args.avoid)
    taken = set()
    mapped = map_gates(start, change, islands, taken, args.cells)
    repeaters = add_repeaters(start, change, islands, taken, mapped, args.repeat_um)

    # check the patched netlist by simulation
    edits, added = apply_change(start, change, mapped)
    check_patched(log, library, old, new, new_sim, new_points, mapped, args.seed)

    # write the edits and the mapping table
    write_edits(args.tcl, start, change, mapped, edits, added, changed)
    used = write_report(args.report, log, change, mapped, repeaters, changed)
    log.note(f"{len(mapped) - len(added)} spare cells in {len(used)} islands, {len(added)} new cells, "
             f"{len(repeaters)} repeaters; table in {args.report}")


if __name__ == "__main__":
    main()
