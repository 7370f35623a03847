#!/usr/bin/env python3
"""Map interface revision B onto the top's spare cells (release 1.2).

Revision B (Interface specification, Revisions) makes an activation element
whose exponent field is 31 an outlier whatever THRESHOLD holds. In the RTL
(eco/revision_b.patch) this is one term in outlier_select:

    over[i] = element[i][14:0] > threshold || element[i][14:10] == 5'd31

over[i] is read only where a beat starts, through

    candidates_next[i] = beat_start ? over[i] & ~beat_flagged[i] : ...

so the change is, for each of the 16 elements of a beat,

    candidates_next'[i] = candidates_next[i] | w[i],
    w[i] = beat_start & ~beat_flagged[i] & (element[i][14:10] == 31).

candidates_next[i] feeds the candidates register and the search for the
lowest candidate (pick_index). This script

1. simulates the signed-off routed netlist and the netlist synthesized from
   the patched RTL side by side on the same random register states, and lists
   the registers whose next state differs (the change's own count);
2. finds, by simulation, the nets of the routed netlist that carry
   candidates_next[i] (or its complement) nearest to the inputs, and the
   nets that already carry the exponent bits and their pairwise ANDs, the
   beat's start and the flag bits;
3. writes w[i] and the new candidates_next nets as small gates: with
   --cells spare it maps each gate onto a free cell of the spare islands
   (nearest first, the last gates of each element next to the loads of
   candidates_next), with unused inputs tied to the island's tie cells, for
   a metal-only ECO; with --cells new it writes each element's term as new
   cells of the kit beside those loads, for an ECO on every layer;
4. simulates the patched netlist against the new netlist again: every
   register, macro and block input and every output must agree, or the
   script fails;
5. writes the edits as a Tcl file of connect and disconnect steps for the
   router's ECO stage, and a report.

Usage:
  eco_revision_b.py --cells spare|new --old 6_final.v --def 6_final.def
      --new synth.v --liberty LIB_DIR --tcl edits.tcl --report eco_map.rpt
"""

import argparse
import math
import random
import re
import sys
import zlib

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_netlist as E  # noqa: E402

WIDTH = 4096
ELEMENTS = 16
SELECT = "u_ingress.u_select"
SPARE_PREFIX = "spare_top_"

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
FUNCTIONS = {
    "NAND2": lambda m, a, b: ~(a & b) & m,
    "NOR2": lambda m, a, b: ~(a | b) & m,
    "AND2": lambda m, a, b: a & b,
    "OR2": lambda m, a, b: a | b,
    "AO21": lambda m, a, b, c: (a & b) | c,
    "INV": lambda m, a: ~a & m,
    "AO22X": lambda m, x, k, s: x & (k | s),
    "OA21": lambda m, a, b, c: (a | b) & c,
}


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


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


def main():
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

    # Random register states, the same in both netlists, keyed by instance and pin.
    # Exponent bits are mostly 1, so that fields of 31 are common. The reset
    # pipeline's registers hold their inactive value (rst_n high, so QN low), so
    # that functions are compared outside reset; the proof of sign-off covers reset.
    def state(sim, rng_seed, random_reset=False):
        values = {}
        for net, (inst, pin) in sim.cut_outputs.items():
            rng = random.Random(zlib.crc32(f"{rng_seed}/{inst}/{pin}".encode()))
            match = re.match(r"u_ingress\.beat_data\[(\d+)\]", inst)
            if match and int(match.group(1)) % 16 >= 10:
                values[net] = E.random_word(rng, WIDTH, 0.12)
            elif re.match(r"u_reset_(pipeline|sync)", inst) and not random_reset:
                values[net] = 0
            else:
                values[net] = rng.getrandbits(WIDTH)
        for port, direction in sim.netlist.ports.items():
            if direction == "input":
                rng = random.Random(zlib.crc32(f"{rng_seed}/{port}".encode()))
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

    def compare(old_values, new_values, old_points, new_points, old_alias, new_alias):
        differ = []
        for point in sorted(set(old_points) & set(new_points)):
            a = old_values.get(old_alias.get(old_points[point], old_points[point]))
            b = new_values.get(new_alias.get(new_points[point], new_points[point]))
            if a is None or b is None:
                differ.append((point, "no value"))
            elif a != b:
                differ.append((point, bin(a ^ b).count("1")))
        return differ

    old_points = points(old)
    new_points = points(new)
    only_new = sorted(set(new_points) - set(old_points))
    only_old = [p for p in sorted(set(old_points) - set(new_points)) if not p.startswith(SPARE_PREFIX)]
    if only_new or only_old:
        fail(f"compare points differ: only in the new netlist {only_new[:5]}, only in the old {only_old[:5]}")
    old_values = old_sim.run(state(old_sim, args.seed))
    new_values = new_sim.run(state(new_sim, args.seed))
    changed = compare(old_values, new_values, old_points, new_points, old_sim.alias, new_sim.alias)
    note(f"{len(old_points)} compare points (registers, clock gates, macros, blocks, outputs); "
         f"{len(changed)} differ between the signed-off netlist and the patched RTL's:")
    for point, bits in changed:
        note(f"  {point} ({bits} of {WIDTH} vectors)")
    expected = re.compile(rf"{re.escape(SELECT)}\.(candidates|pick_index)\[\d+\]\S*/D$")
    unexpected = [p for p, _ in changed if not expected.match(p)]
    if unexpected:
        fail(f"the change reaches points outside the candidates and the lowest pick: {unexpected[:5]}")

    # Signatures of the old netlist's nets
    by_signature = {}
    for net, value in old_values.items():
        by_signature.setdefault(value, []).append(net)
    register_nets = {}
    for net, (inst, pin) in old_sim.cut_outputs.items():
        register_nets[inst] = net

    def register(prefix):
        names = [i for i in register_nets if i.startswith(prefix + "$") or i == prefix]
        if len(names) != 1:
            fail(f"register {prefix} matches {names}")
        return names[0]

    def value_of(prefix):
        """The register's value (its QN is the complement)."""
        return ~old_values[register_nets[register(prefix)]] & mask

    def nets_with(signature):
        return [n for n in by_signature.get(signature & mask, []) if not n.startswith(SPARE_PREFIX)]

    def drivable(net):
        """A net that a gate or register drives (not a port or a tie)."""
        return net in old_sim.drivers or net in old_sim.cut_outputs

    beat_start = value_of("u_ingress.phase[0]") & ~value_of("u_ingress.phase[1]") & value_of("u_ingress.beat_new")
    beat_start_nets = [n for n in nets_with(beat_start) if drivable(n)]
    if not beat_start_nets:
        fail("no net carries beat_start")

    places = read_def_places(args.def_file)

    loads = {}
    for inst, (master, pins) in old.instances.items():
        outs = library.outputs.get(master, set())
        for pin, net in pins.items():
            if pin not in outs:
                loads.setdefault(net, []).append((inst, pin))

    def driver_place(net):
        driver = old_sim.drivers.get(net) or old_sim.cut_outputs.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][:2]
        return None

    beat_start_net = min(beat_start_nets, key=lambda n: len(loads.get(n, [])))
    note(f"beat_start: net {beat_start_net} (of {', '.join(beat_start_nets)})")

    # Spare cells by island, with their places
    islands = {}
    for inst, (x, y, master) in places.items():
        match = re.match(rf"({SPARE_PREFIX}\d+)_(\w+)$", inst)
        if match and match.group(2) not in ("tiehi", "tielo", "dff"):
            islands.setdefault(match.group(1), {})[match.group(2)] = (x, y)
    if not islands:
        fail("no spare islands in the DEF")
    free = {(island, short) for island, cells in islands.items() for short in cells}

    def centre(spots):
        return (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))

    def load_centre(net):
        spots = [places[inst][:2] for inst, pin in loads.get(net, []) if inst in places]
        return centre(spots) if spots else driver_place(net)

    def nearest(function, aim, taken):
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

    def map_variant(variant, element, replaced):
        """Map one element's gates onto free cells, the last gate first; None if a cell is missing.

        variant: list of (function, inputs, output); inputs name nets of the netlist or earlier
        outputs; the last gate's output replaces the net 'replaced'."""
        taken = set()
        mapped = {}
        cells = {}
        # the last gate sits by the loads of the net that it replaces
        for function, inputs, output in reversed(variant):
            users = [cells[o] for f, ins, o in variant if output in ins and o in cells]
            if output == variant[-1][2]:
                aim = load_centre(replaced)
            else:
                spots = [islands[c[0]][c[1]] for c in users] * 2
                for net in inputs:
                    if net not in [v[2] for v in variant]:
                        place = driver_place(net)
                        if place:
                            spots.append(place)
                aim = centre(spots)
            choice = nearest(function, aim, taken)
            if choice is None:
                return None
            cost, island, short, pins, high, low = choice
            taken.add((island, short))
            cells[output] = (island, short)
            mapped[output] = {"function": function, "inputs": list(inputs), "output": output,
                              "element": element, "final": output == variant[-1][2],
                              "cell": (island, short), "pins": dict(zip(pins, inputs)),
                              "pins_extra": {"B1": inputs[0]} if function == "AO22X" else {},
                              "high": high, "low": low, "distance": cost}
        for key in taken:
            free.discard(key)
        return [mapped[o] for f, i, o in variant]

    gates = []
    elements = []
    nbs_nets = [n for n in nets_with(~beat_start) if drivable(n)]
    if not nbs_nets:
        fail("no net carries the complement of beat_start")
    start_low = min(nbs_nets, key=lambda n: len(loads.get(n, [])))
    note(f"complement of beat_start: net {start_low}")
    for i in range(ELEMENTS):
        flop = register(f"{SELECT}.candidates[{i}]")
        d_net = old.instances[flop][1]["D"]
        next_state = old_values[d_net]
        # nets with candidates_next[i] or its complement
        true_nets = set(nets_with(next_state))
        false_nets = set(nets_with(~next_state))
        carriers = true_nets | false_nets
        # the frontier: carriers whose driver reads no carrier
        frontier = []
        for net in sorted(carriers):
            driver = old_sim.drivers.get(net)
            if driver is None:
                continue
            master, pins = old.instances[driver[0]]
            inputs = [old_sim.alias.get(n, n) for p, n in pins.items() if p in library.inputs.get(master, ())]
            if not any(n in carriers for n in inputs):
                frontier.append(net)
        if len(frontier) != 1 or frontier[0] not in false_nets:
            fail(f"element {i}: candidates_next is carried at {frontier}; "
                 "one net of its complement is written for")
        net = frontier[0]

        bits = {k: value_of(f"u_ingress.beat_data[{16 * i + k}]") for k in range(10, 15)}
        flagged_qn = register_nets[register(f"{SELECT}.beat_flagged[{i}]")]
        if args.fault == "no-flag":
            # deliberate fault: beat_start stands where the flag's complement belongs
            flagged_qn = beat_start_net

        def existing(signature):
            # a gate's output before a register's, so that no register's output takes a long new wire
            nets = [n for n in nets_with(signature) if drivable(n)]
            return min(nets, key=lambda n: (n in old_sim.cut_outputs, len(loads.get(n, [])))) if nets else None

        four = existing(bits[10] & bits[11] & bits[12] & bits[13])
        high_pair = existing(bits[12] & bits[13])
        low_pair = existing(bits[10] & bits[11])
        e14 = existing(bits[14])
        e14_low = existing(~bits[14])
        tag = f"eco_rb_{i}"
        # k = ~(field == 31 & ~flagged), from nets that already hold the field's bits
        if four:
            head = [("NAND2", [four, e14], f"{tag}_a"), ("INV", [f"{tag}_a"], f"{tag}_t")]
        elif high_pair and low_pair and e14_low:
            head = [("NAND2", [high_pair, low_pair], f"{tag}_a"), ("NOR2", [f"{tag}_a", e14_low], f"{tag}_t")]
        else:
            fail(f"element {i}: no nets hold the exponent field's bits in pairs")
        head.append(("NAND2", [f"{tag}_t", flagged_qn], f"{tag}_k"))
        elements.append({"index": i, "net": net, "head": head, "tag": tag, "four": four,
                         "pairs": [high_pair, low_pair], "e14": e14, "flagged_qn": flagged_qn,
                         "out": f"eco_rb_{net.strip('_')}", "aim": load_centre(net)})

    if args.cells == "new":
        # New cells of the kit beside the loads of each element's net, all others locked:
        # X' = (~(field == 31 & ~flagged) | ~beat_start) & X, as AND4 (AND3 where the
        # four low bits are one net already), INV and OA21; the complement of beat_start
        # reaches the 16 OA21 through one new buffer.
        aims = [e["aim"] for e in elements]
        hub = centre(aims)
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
            note(f"element {element['index']}: complement of candidates_next at {element['net']}, "
                 f"by {first} INV OA21 at ({element['aim'][0]:.1f}, {element['aim'][1]:.1f})")
        note(f"{len(gates)} new cells, {len(elements)} nets of candidates_next moved")
    else:
        # The last gates of each element first, by the loads of the net that they replace:
        # X' = X & (k | ~beat_start) as one AO22, as AND2 after an OR2, or as NAND2 and INV after an OR2.
        finals = {
            "mux": lambda e: [("AO22X", [e["net"], f"{e['tag']}_k", start_low], e["out"])],
            "and": lambda e: [("OR2", [f"{e['tag']}_k", start_low], f"{e['tag']}_w"),
                              ("AND2", [e["net"], f"{e['tag']}_w"], e["out"])],
            "nand": lambda e: [("OR2", [f"{e['tag']}_k", start_low], f"{e['tag']}_w"),
                               ("NAND2", [e["net"], f"{e['tag']}_w"], f"{e['tag']}_y"),
                               ("INV", [f"{e['tag']}_y"], e["out"])],
        }
        near_gates = {"mux": ["AO22X"], "and": ["AND2"], "nand": ["NAND2", "INV"]}

            # elements whose loads lie farthest from any spare cell choose first
        for element in sorted(elements, key=lambda e: -nearest("NAND2", e["aim"], set())[0]):
            best = None
            for kind, build in finals.items():
                chosen = []
                taken = set()
                cost = 0.0
                for function in near_gates[kind]:
                    choice = nearest(function, element["aim"], taken)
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
            gate_list = element["head"] + finals[kind](element)
            mapped = {}
            near = [g for g in gate_list if g[0] in near_gates[kind] and (g[2] == element["out"] or kind == "nand" and g[2] == f"{element['tag']}_y")]
            for (function, inputs, output), choice in zip(near, chosen):
                cost, island, short, pins, high, low = choice
                free.discard((island, short))
                mapped[output] = {"function": function, "inputs": list(inputs), "output": output,
                                  "element": element["index"], "final": output == element["out"],
                                  "replaces": element["net"] if output == element["out"] else None,
                                  "cell": (island, short), "pins": dict(zip(pins, inputs)),
                                  "pins_extra": {"B1": inputs[0]} if function == "AO22X" else {},
                                  "high": high, "low": low, "distance": cost}
            element["gates"] = gate_list
            element["mapped"] = mapped
            element["kind"] = kind

        # Then the other gates, from the outputs back towards the inputs, near their inputs and users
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
                        place = driver_place(net)
                        if place:
                            spots.append(place)
                aim = centre(spots)
                choice = nearest(function, aim, set())
                if choice is None:
                    fail(f"element {element['index']}: no free spare cell for {function}")
                cost, island, short, pins, high, low = choice
                free.discard((island, short))
                mapped[output] = {"function": function, "inputs": list(inputs), "output": output,
                                  "element": element["index"], "final": output == element["out"],
                                  "replaces": element["net"] if output == element["out"] else None,
                                  "cell": (island, short), "pins": dict(zip(pins, inputs)),
                                  "pins_extra": {"B1": inputs[0]} if function == "AO22X" else {},
                                  "high": high, "low": low, "distance": cost}
            gates.extend(mapped[o] for f, i, o in gate_list)
            final_cells = [mapped[o]["cell"] for f, i, o in gate_list if f in near_gates[element["kind"]]]
            note(f"element {element['index']}: complement of candidates_next at {element['net']}, "
                 f"by {' '.join(g[0] for g in gate_list)}; last gates in "
                 f"{', '.join(c[0] + '_' + c[1] for c in final_cells)}, "
                 f"{max(mapped[o]['distance'] for f, i, o in gate_list if f in near_gates[element['kind']]):.0f} um from the loads")
        frontier_count = len(elements)
        note(f"{len(gates)} gates, {frontier_count} nets of candidates_next moved")

    # Verify: simulate the patched old netlist against the new one
    patched = E.Netlist()
    patched.ports = old.ports
    patched.assigns = list(old.assigns)
    patched.instances = {name: [master, dict(pins)] for name, (master, pins) in old.instances.items()}
    replaced = {g["replaces"]: g["output"] for g in gates if g["final"]}
    new_gate_names = set()
    for name, (master, pins) in patched.instances.items():
        for pin in list(pins):
            if pins[pin] in replaced and pin not in library.outputs.get(master, ()):
                pins[pin] = replaced[pins[pin]]
    for gate in gates:
        if args.cells == "new":
            master = gate["master"]
            out_pin = sorted(library.outputs[master])[0]
            patched.instances[gate["output"] + "_cell"] = [master, dict(gate["pins"], **{out_pin: gate["output"]})]
            continue
        island, short = gate["cell"]
        inst = f"{island}_{short}"
        master, pins = patched.instances[inst]
        for pin, net in list(gate["pins"].items()) + list(gate["pins_extra"].items()):
            pins[pin] = net
        for pin in gate["high"]:
            pins[pin] = f"{island}_hi"
        for pin in gate["low"]:
            pins[pin] = f"{island}_lo"
        out_pin = sorted(library.outputs[master])[0]
        pins[out_pin] = gate["output"]
        new_gate_names.add(inst)
    patched_sim = E.Simulator(patched, library, WIDTH)
    # outside reset, and with the reset registers at random too
    for seed, random_reset in ((args.seed, False), (args.seed + 1, False), (args.seed + 2, True)):
        patched_values = patched_sim.run(state(patched_sim, seed, random_reset))
        new_values = new_sim.run(state(new_sim, seed, random_reset))
        left = compare(patched_values, new_values, points(patched), new_points, patched_sim.alias, new_sim.alias)
        left = [p for p in left if not p[0].startswith(SPARE_PREFIX)]
        if left:
            fail(f"the patched netlist still differs from the patched RTL's at {len(left)} points, "
                 f"such as {left[:5]} (seed {seed})")
    note(f"the patched netlist agrees with the patched RTL's at all {len(new_points)} compare points "
         f"on {3 * WIDTH} random states")

    # Report and edits
    if args.cells == "spare":
        used_islands = sorted({g["cell"][0] for g in gates})
        note(f"{len(gates)} spare cells used in {len(used_islands)} islands: {', '.join(used_islands)}")
        for gate in gates:
            island, short = gate["cell"]
            note(f"  {island}_{short}: {gate['function']}({', '.join(gate['inputs'])}) -> {gate['output']}"
                 f"{' (moves the loads of ' + gate['replaces'] + ')' if gate['final'] else ''}, "
                 f"{gate['distance']:.0f} um from its aim")
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_revision_b.py: interface revision B on the top "
                  f"({'spare cells' if args.cells == 'spare' else 'new cells'}).\n")
        tcl.write("# Each line is one edit for flow/scripts/eco_spare.tcl.\n")
        for gate in gates:
            if gate["final"]:
                tcl.write(f"eco_spare::new_net {gate['output']}\n")
                tcl.write(f"eco_spare::move_loads {gate['replaces']} {gate['output']}\n")
        for gate in gates:
            if not gate["final"]:
                tcl.write(f"eco_spare::new_net {gate['output']}\n")
        for gate in gates:
            if args.cells == "new":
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
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"eco: PASS {len(gates)} {'spare' if args.cells == 'spare' else 'new'} cells, edits in {args.tcl}")


if __name__ == "__main__":
    main()
