#!/usr/bin/env python3
"""Map interface revision B onto the top's spare cells (release 1.2)."""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_netlist as E  # noqa: E402
from eco_netlist import fail  # noqa: E402

ELEMENTS = 16
SELECT = "u_ingress.u_select"

# Gate functions and the spare cells that can take them: (master's short name
# in the island, input pins in the order of the function's operands, pins tied
# high, pins tied low). Pins left out are tied low already.
REALIZATIONS = {
    "NAND2": [("nand0", ["A", "B"], [], []), ("nand1", ["A", "B"], [], []),
              ("aoi21", ["A1", "A2"], [], ["B"]), ("oai21", ["A1", "B"], [], ["A2"])],
    "NOR2": [("nor", ["A", "B"], [], []), ("aoi21", ["A1", "B"], ["A2"], []),
             ("oai21", ["A1", "A2"], ["B"], [])],
    "AND2": [("and", ["A", "B"], [], []), ("mux", ["A1", "A2"], [], ["B1", "B2"])],
    "OR2": [("or", ["A", "B"], [], []), ("mux", ["A1", "B1"], ["A2", "B2"], [])],
    "AO21": [("mux", ["A1", "A2", "B1"], ["B2"], [])],
    # X & (k | s) as X&k | X&s
    "AO22X": [("mux", ["A1", "A2", "B2"], [], [])],
    "INV": [("inv0", ["A"], [], []), ("inv1", ["A"], [], []), ("xor", ["A"], ["B"], [])],
}
# New cells of the functional ECO on every layer, and their input pins in operand order
NEW_CELLS = {"BUF": "BUFx4_ASAP7_75t_R", "AND3": "AND3x1_ASAP7_75t_R", "AND4": "AND4x1_ASAP7_75t_R",
             "INV": "INVx1_ASAP7_75t_R", "OA21": "OA21x2_ASAP7_75t_R"}
NEW_PINS = {"BUF": ["A"], "AND3": ["A", "B", "C"], "AND4": ["A", "B", "C", "D"], "INV": ["A"],
            "OA21": ["A1", "A2", "B"]}

# The last gates of an element on spare cells: X' = X & (k | ~beat_start) as one AO22, as AND2
# after an OR2, or as NAND2 and INV after an OR2
FINALS = {
    "mux": lambda e, low: [("AO22X", [e["net"], f"{e['tag']}_k", low], e["out"])],
    "and": lambda e, low: [("OR2", [f"{e['tag']}_k", low], f"{e['tag']}_w"),
                           ("AND2", [e["net"], f"{e['tag']}_w"], e["out"])],
    "nand": lambda e, low: [("OR2", [f"{e['tag']}_k", low], f"{e['tag']}_w"),
                            ("NAND2", [e["net"], f"{e['tag']}_w"], f"{e['tag']}_y"),
                            ("INV", [f"{e['tag']}_y"], e["out"])],
}
NEAR_GATES = {"mux": ["AO22X"], "and": ["AND2"], "nand": ["NAND2", "INV"]}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="routed netlist of the signed-off top")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for places")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--top", default="gemv_engine")
    parser.add_argument("--tcl", required=True, help="edits for the router's ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", choices=["spare", "new"], default="spare",
                        help="map onto the spare cells (metal-only), or onto new cells by the loads")
    parser.add_argument("--fault", choices=["none", "no-flag"], default="none",
                        help="a deliberate fault for the check's own test: no-flag leaves ~beat_flagged out of w")
    return parser.parse_args()


def state(sim, seed, random_reset=False):
    # Exponent bits are mostly 1, so that fields of 31 are common
    def exponent(inst, pin, rng):
        match = re.match(r"u_ingress\.beat_data\[(\d+)\]", inst)
        if match and int(match.group(1)) % 16 >= 10:
            return E.random_word(rng, E.WIDTH, 0.12)
        return None
    return E.random_state(sim, seed, random_reset, exponent)


def find_change(log, library, old, new, old_sim, new_sim, seed):
    """Simulate both netlists on the same states and list the compare points that differ."""
    old_points = E.compare_points(old, library)
    new_points = E.compare_points(new, library)
    only_new = sorted(set(new_points) - set(old_points))
    only_old = [p for p in sorted(set(old_points) - set(new_points)) if not p.startswith(E.SPARE_PREFIX)]
    if only_new or only_old:
        fail(f"compare points differ: only in the new netlist {only_new[:5]}, only in the old {only_old[:5]}")
    old_values = old_sim.run(state(old_sim, seed))
    new_values = new_sim.run(state(new_sim, seed))
    changed = E.compare(old_sim, old_values, old_points, new_sim, new_values, new_points)
    log.note(f"{len(old_points)} compare points (registers, clock gates, macros, blocks, outputs); "
             f"{len(changed)} differ between the signed-off netlist and the patched RTL's:")
    for point, bits in changed:
        log.note(f"  {point} ({bits} of {E.WIDTH} vectors)")

    # over[i] is read only where a beat starts, so only the candidates and the lowest pick may change
    expected = re.compile(rf"{re.escape(SELECT)}\.(candidates|pick_index)\[\d+\]\S*/D$")
    unexpected = [p for p, _ in changed if not expected.match(p)]
    if unexpected:
        fail(f"the change reaches points outside the candidates and the lowest pick: {unexpected[:5]}")
    return old_values, new_points, changed


def nets_of(start, signature, what):
    nets = [n for n in start.nets_with(signature) if start.drivable(n)]
    if not nets:
        fail(f"no net carries {what}")
    return nets


def fewest_loads(start, nets):
    return min(nets, key=lambda n: len(start.loads.get(n, [])))


def load_centre(start, net):
    spots = start.load_places(net)
    return E.centre(spots) if spots else start.driver_place(net)


def find_elements(start, library, beat_start_net, fault):
    """Each element's net of candidates_next and the nets that its term reads.

    Revision B makes an element whose exponent field is 31 an outlier, which adds
    w[i] = beat_start & ~beat_flagged[i] & (element[i][14:10] == 31) to candidates_next[i].
    """
    old = start.netlist
    sim = start.sim
    elements = []
    for i in range(ELEMENTS):
        flop = start.register(f"{SELECT}.candidates[{i}]", bare=True)
        d_net = old.instances[flop][1]["D"]
        next_state = start.values[d_net]

        # find the nets with candidates_next[i] or its complement nearest to the inputs
        true_nets = set(start.nets_with(next_state))
        false_nets = set(start.nets_with(~next_state))
        carriers = true_nets | false_nets
        frontier = []
        for net in sorted(carriers):
            driver = sim.drivers.get(net)
            if driver is None:
                continue
            master, pins = old.instances[driver[0]]
            inputs = [sim.alias.get(n, n) for p, n in pins.items() if p in library.inputs.get(master, ())]
            if not any(n in carriers for n in inputs):
                frontier.append(net)
        if len(frontier) != 1 or frontier[0] not in false_nets:
            fail(f"element {i}: candidates_next is carried at {frontier}; "
                 "one net of its complement is written for")
        net = frontier[0]

        bits = {k: start.value_of(f"u_ingress.beat_data[{16 * i + k}]", bare=True) for k in range(10, 15)}
        flagged_qn = start.registers[start.register(f"{SELECT}.beat_flagged[{i}]", bare=True)]
        if fault == "no-flag":
            # deliberate fault: beat_start stands where the flag's complement belongs
            flagged_qn = beat_start_net

        def existing(signature):
            # a gate's output before a register's, so that no register's output takes a long new wire
            nets = [n for n in start.nets_with(signature) if start.drivable(n)]
            return min(nets, key=lambda n: (n in sim.cut_outputs, len(start.loads.get(n, [])))) if nets else None

        four = existing(bits[10] & bits[11] & bits[12] & bits[13])
        high_pair = existing(bits[12] & bits[13])
        low_pair = existing(bits[10] & bits[11])
        e14 = existing(bits[14])
        e14_low = existing(~bits[14])
        tag = f"eco_rb_{i}"

        # build k = ~(field == 31 & ~flagged) from nets that already hold the field's bits
        if four:
            head = [("NAND2", [four, e14], f"{tag}_a"), ("INV", [f"{tag}_a"], f"{tag}_t")]
        elif high_pair and low_pair and e14_low:
            head = [("NAND2", [high_pair, low_pair], f"{tag}_a"), ("NOR2", [f"{tag}_a", e14_low], f"{tag}_t")]
        else:
            fail(f"element {i}: no nets hold the exponent field's bits in pairs")
        head.append(("NAND2", [f"{tag}_t", flagged_qn], f"{tag}_k"))
        elements.append({"index": i, "net": net, "head": head, "tag": tag, "four": four,
                         "pairs": [high_pair, low_pair], "e14": e14, "flagged_qn": flagged_qn,
                         "out": f"eco_rb_{net.strip('_')}", "aim": load_centre(start, net)})
    return elements


def map_new_cells(log, elements, start_low):
    """Each element's term as new cells of the kit beside the loads of its net.

    X' = (~(field == 31 & ~flagged) | ~beat_start) & X, as AND4 (AND3 where the four low bits are
    one net already), INV and OA21. The complement of beat_start reaches the 16 OA21 through one
    new buffer.
    """
    gates = []
    hub = E.centre([e["aim"] for e in elements])
    gates.append({"function": "BUF", "inputs": [start_low], "output": "eco_rb_start_low",
                  "element": None, "final": False, "replaces": None, "master": NEW_CELLS["BUF"],
                  "place": hub, "pins": {"A": start_low}, "pins_extra": {}, "high": [], "low": []})
    for element in elements:
        tag = element["tag"]
        if element["four"]:
            field_inputs = [element["four"], element["e14"], element["flagged_qn"]]
            first = "AND3"
        else:
            field_inputs = element["pairs"] + [element["e14"], element["flagged_qn"]]
            first = "AND4"
        element_gates = [
            (first, field_inputs, f"{tag}_f"),
            ("INV", [f"{tag}_f"], f"{tag}_k"),
            ("OA21", [f"{tag}_k", "eco_rb_start_low", element["net"]], element["out"]),
        ]
        for function, inputs, output in element_gates:
            master = NEW_CELLS[function]
            gates.append({"function": function, "inputs": inputs, "output": output,
                          "element": element["index"], "final": output == element["out"],
                          "replaces": element["net"] if output == element["out"] else None,
                          "master": master, "place": element["aim"],
                          "pins": dict(zip(NEW_PINS[function], inputs)), "pins_extra": {},
                          "high": [], "low": []})
        log.note(f"element {element['index']}: complement of candidates_next at {element['net']}, "
                 f"by {first} INV OA21 at ({element['aim'][0]:.1f}, {element['aim'][1]:.1f})")
    log.note(f"{len(gates)} new cells, {len(elements)} nets of candidates_next moved")
    return gates


def nearest(islands, free, function, aim, taken):
    """The free spare cell nearest to aim that can take the function."""
    best = None
    for short, pins, high, low in REALIZATIONS[function]:
        for island, cells in islands.items():
            if (island, short) in free and (island, short) not in taken:
                x, y = cells[short]
                cost = abs(x - aim[0]) + abs(y - aim[1])
                if best is None or cost < best[0] - 1e-6:
                    best = (cost, island, short, pins, high, low)
    return best


def spare_gate(element, function, inputs, output, choice):
    cost, island, short, pins, high, low = choice
    return {"function": function, "inputs": list(inputs), "output": output,
            "element": element["index"], "final": output == element["out"],
            "replaces": element["net"] if output == element["out"] else None,
            "cell": (island, short), "pins": dict(zip(pins, inputs)),
            "pins_extra": {"B1": inputs[0]} if function == "AO22X" else {},
            "high": high, "low": low, "distance": cost}


def place_last_gates(islands, free, elements, start_low):
    """Each element's last gates on the free spare cells nearest to the loads of its net."""
    # elements whose loads lie farthest from any spare cell choose first
    for element in sorted(elements, key=lambda e: -nearest(islands, free, "NAND2", e["aim"], set())[0]):
        best = None
        for kind in FINALS:
            chosen = []
            taken = set()
            cost = 0.0
            for function in NEAR_GATES[kind]:
                choice = nearest(islands, free, function, element["aim"], taken)
                if choice is None:
                    break
                taken.add((choice[1], choice[2]))
                chosen.append(choice)
                cost = max(cost, choice[0])
            else:
                # one cell fewer is worth 5 um
                score = cost + 5.0 * len(chosen)
                if best is None or score < best[0]:
                    best = (score, kind, chosen)
        if best is None:
            fail(f"element {element['index']}: no free spare cells for its last gate")
        score, kind, chosen = best
        gate_list = element["head"] + FINALS[kind](element, start_low)
        mapped = {}
        near = [g for g in gate_list if g[0] in NEAR_GATES[kind]
                and (g[2] == element["out"] or kind == "nand" and g[2] == f"{element['tag']}_y")]
        for (function, inputs, output), choice in zip(near, chosen):
            free.discard((choice[1], choice[2]))
            mapped[output] = spare_gate(element, function, inputs, output, choice)
        element["gates"] = gate_list
        element["mapped"] = mapped
        element["kind"] = kind


def place_other_gates(log, start, islands, free, elements):
    """The other gates, from the outputs back towards the inputs, near their inputs and users."""
    gates = []
    for element in elements:
        gate_list = element["gates"]
        mapped = element["mapped"]
        for function, inputs, output in reversed(gate_list):
            if output in mapped:
                continue
            spots = []
            for f, ins, o in gate_list:
                if output in ins and o in mapped:
                    spots += [islands[mapped[o]["cell"][0]][mapped[o]["cell"][1]]] * 2
            for net in inputs:
                if net not in [g[2] for g in gate_list]:
                    place = start.driver_place(net)
                    if place:
                        spots.append(place)
            choice = nearest(islands, free, function, E.centre(spots), set())
            if choice is None:
                fail(f"element {element['index']}: no free spare cell for {function}")
            free.discard((choice[1], choice[2]))
            mapped[output] = spare_gate(element, function, inputs, output, choice)
        gates.extend(mapped[o] for f, i, o in gate_list)
        near_gates = NEAR_GATES[element["kind"]]
        final_cells = [mapped[o]["cell"] for f, i, o in gate_list if f in near_gates]
        log.note(f"element {element['index']}: complement of candidates_next at {element['net']}, "
                 f"by {' '.join(g[0] for g in gate_list)}; last gates in "
                 f"{', '.join(c[0] + '_' + c[1] for c in final_cells)}, "
                 f"{max(mapped[o]['distance'] for f, i, o in gate_list if f in near_gates):.0f} um from the loads")
    log.note(f"{len(gates)} gates, {len(elements)} nets of candidates_next moved")
    return gates


def patch(library, old, gates, cells):
    """A copy of the old netlist with the gates on their cells and the loads moved to them."""
    patched = E.Netlist()
    patched.ports = old.ports
    patched.assigns = list(old.assigns)
    patched.instances = {name: [master, dict(pins)] for name, (master, pins) in old.instances.items()}
    replaced = {g["replaces"]: g["output"] for g in gates if g["final"]}
    for name, (master, pins) in patched.instances.items():
        for pin in list(pins):
            if pins[pin] in replaced and pin not in library.outputs.get(master, ()):
                pins[pin] = replaced[pins[pin]]
    for gate in gates:
        if cells == "new":
            master = gate["master"]
            out_pin = sorted(library.outputs[master])[0]
            patched.instances[gate["output"] + "_cell"] = [master, dict(gate["pins"], **{out_pin: gate["output"]})]
            continue
        island, short = gate["cell"]
        master, pins = patched.instances[f"{island}_{short}"]
        for pin, net in list(gate["pins"].items()) + list(gate["pins_extra"].items()):
            pins[pin] = net
        for pin in gate["high"]:
            pins[pin] = f"{island}_hi"
        for pin in gate["low"]:
            pins[pin] = f"{island}_lo"
        out_pin = sorted(library.outputs[master])[0]
        pins[out_pin] = gate["output"]
    return patched


def check_patched(log, library, patched, new_sim, new_points, seed):
    """Simulate the patched netlist against the new one, outside reset and with the reset registers at random."""
    patched_sim = E.Simulator(patched, library, E.WIDTH)
    for seed, random_reset in ((seed, False), (seed + 1, False), (seed + 2, True)):
        patched_values = patched_sim.run(state(patched_sim, seed, random_reset))
        new_values = new_sim.run(state(new_sim, seed, random_reset))
        left = E.compare(patched_sim, patched_values, E.compare_points(patched, library),
                         new_sim, new_values, new_points)
        left = [p for p in left if not p[0].startswith(E.SPARE_PREFIX)]
        if left:
            fail(f"the patched netlist still differs from the patched RTL's at {len(left)} points, "
                 f"such as {left[:5]} (seed {seed})")
    log.note(f"the patched netlist agrees with the patched RTL's at all {len(new_points)} compare points "
             f"on {3 * E.WIDTH} random states")


def note_spare_cells(log, gates):
    used_islands = sorted({g["cell"][0] for g in gates})
    log.note(f"{len(gates)} spare cells used in {len(used_islands)} islands: {', '.join(used_islands)}")
    for gate in gates:
        island, short = gate["cell"]
        log.note(f"  {island}_{short}: {gate['function']}({', '.join(gate['inputs'])}) -> {gate['output']}"
                 f"{' (moves the loads of ' + gate['replaces'] + ')' if gate['final'] else ''}, "
                 f"{gate['distance']:.0f} um from its aim")


def write_edits(path, library, places, gates, cells, changed):
    """The edits for flow/scripts/eco_spare.tcl: the new nets and their loads first, then the cells."""
    with open(path, "w") as tcl:
        tcl.write("# Generated by scripts/eco_revision_b.py: interface revision B on the top "
                  f"({'spare cells' if cells == 'spare' else 'new cells'}).\n")
        tcl.write("# Each line is one edit for flow/scripts/eco_spare.tcl.\n")
        for gate in gates:
            if gate["final"]:
                tcl.write(f"eco_spare::new_net {gate['output']}\n")
                tcl.write(f"eco_spare::move_loads {gate['replaces']} {gate['output']}\n")
        for gate in gates:
            if not gate["final"]:
                tcl.write(f"eco_spare::new_net {gate['output']}\n")
        for gate in gates:
            if cells == "new":
                inst = gate["output"] + "_cell"
                master = gate["master"]
                tcl.write(f"eco_spare::add_cell {inst} {master} {gate['place'][0]:.3f} {gate['place'][1]:.3f}\n")
            else:
                island, short = gate["cell"]
                inst = f"{island}_{short}"
                master = places[inst][2]
            for pin, net in list(gate["pins"].items()) + list(gate["pins_extra"].items()):
                tcl.write(f"eco_spare::connect {inst} {pin} {net}\n")
            for pin in gate["high"]:
                tcl.write(f"eco_spare::connect {inst} {pin} {island}_hi\n")
            out_pin = sorted(library.outputs[master])[0]
            tcl.write(f"eco_spare::connect {inst} {out_pin} {gate['output']}\n")
        tcl.write(f"eco_spare::expect {len(gates)} {len(changed)}\n")


def main():
    args = parse_args()
    log = E.Log()

    # read and compare the netlists
    library, old, new, old_sim, new_sim = E.read_netlists(args)
    old_values, new_points, changed = find_change(log, library, old, new, old_sim, new_sim, args.seed)
    start = E.Start(old, old_sim, old_values, library)

    # find beat_start and its complement
    beat_start = start.value_of("u_ingress.phase[0]", bare=True) & ~start.value_of("u_ingress.phase[1]", bare=True) \
        & start.value_of("u_ingress.beat_new", bare=True)
    beat_start_nets = nets_of(start, beat_start, "beat_start")
    start.places = E.read_def_places(args.def_file)
    beat_start_net = fewest_loads(start, beat_start_nets)
    log.note(f"beat_start: net {beat_start_net} (of {', '.join(beat_start_nets)})")
    islands = E.spare_islands(start.places, ("tiehi", "tielo", "dff"))
    free = {(island, short) for island, cells in islands.items() for short in cells}
    start_low = fewest_loads(start, nets_of(start, ~beat_start, "the complement of beat_start"))
    log.note(f"complement of beat_start: net {start_low}")

    # map each element's term onto cells
    elements = find_elements(start, library, beat_start_net, args.fault)
    if args.cells == "new":
        gates = map_new_cells(log, elements, start_low)
    else:
        place_last_gates(islands, free, elements, start_low)
        gates = place_other_gates(log, start, islands, free, elements)

    # check the patched netlist by simulation
    check_patched(log, library, patch(library, old, gates, args.cells), new_sim, new_points, args.seed)

    # write the edits and the report
    if args.cells == "spare":
        note_spare_cells(log, gates)
    write_edits(args.tcl, library, start.places, gates, args.cells, changed)
    with open(args.report, "w") as handle:
        handle.write("\n".join(log.lines) + "\n")
    print(f"eco: PASS {len(gates)} {'spare' if args.cells == 'spare' else 'new'} cells, edits in {args.tcl}")


if __name__ == "__main__":
    main()
