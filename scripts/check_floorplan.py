#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import re
import sys

UTILIZATION_TARGET = 0.53
# The outline is derived from the synthesized area at 53%, but placement adds
# port and timing buffers and the outline snaps to whole rows, so the placed
# figure may stand up to 4 points higher; a figure under 50% means the outline
# was not derived from the cell area.
UTILIZATION_BELOW = 0.03
UTILIZATION_ABOVE = 0.04
CHANNEL_MAX = 12.0
CHAIN_MAX = 800

LEVELS = {
    "gemv_partition": {
        "top_layer": 6,
        "supply_layer": 6,
        "chains": 8,
        "first_chain": 0,
        "pin_edges": {"": "left"},
        "pin_order": ["bc_", "hold_free", "result_", "clk", "bist_", "fill_", "scan_",
                      "test_mode", "rst_n"],
        "macros": [(r"u_gather\b", "N"), (r"u_wbank[02]\b", "FN"), (r"u_wbank[13]\b", "N")],
    },
    "gemv_engine": {
        "top_layer": 7,
        "supply_layer": 9,
        "chains": 4,
        "first_chain": 64,
        "pin_edges": {"act_": "top", "res_": "top", "fill_": "bottom", "req_": "bottom",
                      "clk": "bottom", "rst_n": "bottom", "scan_": "bottom",
                      "test_mode": "bottom"},
        "pin_order": None,
        "macros": [(r"u_part[0246]$", "FN"), (r"u_part[1357]$", "N"),
                   (r"u_act_buf0\b", "FN"), (r"u_act_buf1\b", "N"), (r"u_outlier_buf\b", "N")],
    },
}

# DEF names of the orientations turned by 90 degrees
TURNED = {"W", "E", "FW", "FE"}


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$", line)
                if not match:
                    continue
                name, operator, value = match.groups()
                if operator == "?=" and name in values:
                    continue
                if operator == "+=" and name in values:
                    value = values[name] + " " + value
                values[name] = value
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design["units"] = units
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(float(value) / units for value in die.groups())
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units,
                               int(count_x) * int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            design["components"][name] = (master, None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        design["pins"][name.group(1)] = {"layers": layers, "location": location, "special": special}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in section.group(1).split(" ;\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        terms = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", match.group(2))
        design["nets"][match.group(1)] = terms
    return design


class Checker:
    def __init__(self, design, macros, settings):
        self.design = design
        self.macros = macros
        self.settings = settings
        self.rules = LEVELS[design["name"]]
        self.results = []

    def record(self, name, passed, detail):
        word = "PASS" if passed else "FAIL"
        self.results.append(passed)
        print(f"{word} {name} {detail}", flush=True)

    def blocks(self):
        found = []
        for name, (master, x, y, orient) in self.design["components"].items():
            if self.macros.get(master, {}).get("class", "").startswith("BLOCK"):
                width, height = self.macros[master]["size"]
                if orient in TURNED:
                    width, height = height, width
                box = None if x is None else (x, y, x + width, y + height)
                found.append((name, master, orient, box))
        return found

    def check_utilization(self):
        if self.design["name"] != "gemv_partition":
            return
        rows = self.design["rows"]
        row_height = min(self.macros_row_height(), 1.0)
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = 0.0
        cell_area = 0.0
        for master, x, y, orient in self.design["components"].values():
            cell = self.macros.get(master)
            if cell is None:
                self.record("utilization", False, f"master {master} is in no LEF")
                return
            width, height = cell["size"]
            if cell["class"].startswith("BLOCK"):
                macro_area += width * height
            elif cell["class"] == "CORE":
                cell_area += width * height
        utilization = cell_area / (core_area - macro_area)
        setting = float(self.settings.get("CORE_UTILIZATION_TARGET", "0"))
        low = UTILIZATION_TARGET - UTILIZATION_BELOW
        high = UTILIZATION_TARGET + UTILIZATION_ABOVE
        passed = low <= utilization <= high and abs(setting - UTILIZATION_TARGET) < 1e-6
        self.record("utilization", passed,
                    f"{100 * utilization:.1f}% of {core_area - macro_area:.0f} um2 free core "
                    f"(cells {cell_area:.0f} um2), target {100 * UTILIZATION_TARGET:.0f}% "
                    f"within {100 * low:.0f}% to {100 * high:.0f}%, setting {setting}")

    def macros_row_height(self):
        rows = sorted({r[1] for r in self.design["rows"]})
        steps = [b - a for a, b in zip(rows, rows[1:]) if b > a]
        return min(steps) if steps else 0.27

    def check_macros(self):
        faults = []
        found = self.blocks()
        for pattern, orient in self.rules["macros"]:
            matches = [b for b in found if re.search(pattern, b[0])]
            if not matches:
                faults.append(f"no macro matches {pattern}")
            for name, master, actual, box in matches:
                if actual != orient:
                    faults.append(f"{name} is {actual}, not {orient}")
        for name, master, actual, box in found:
            if actual in TURNED:
                faults.append(f"{name} is turned by 90 degrees ({actual})")
            if box is None:
                faults.append(f"{name} is not placed")
        self.record("macros", not faults, f"{len(found)} macros " + "; ".join(faults))

    def check_halos(self):
        halo = float(self.settings.get("MACRO_HALO", "0"))
        faults = []
        if halo <= 0:
            faults.append("no MACRO_HALO is set")
        row_height = self.macros_row_height()
        for name, master, orient, box in self.blocks():
            if box is None:
                continue
            keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            for x, y, width in self.design["rows"]:
                if x < keep[2] - 1e-3 and x + width > keep[0] + 1e-3 and \
                        y < keep[3] - 1e-3 and y + row_height > keep[1] + 1e-3:
                    faults.append(f"a row at ({x:.3f}, {y:.3f}) enters the halo of {name}")
                    break
        self.record("halos", not faults, f"halo {halo} um " + "; ".join(faults[:5]))

    def check_channels(self):
        if self.design["name"] != "gemv_engine":
            return
        columns = {}
        for name, master, orient, box in self.blocks():
            if master == "gemv_partition" and box is not None:
                columns.setdefault(round(box[0], 3), []).append(box)
        faults = []
        widths = []
        if sorted(len(boxes) for boxes in columns.values()) != [4, 4]:
            faults.append(f"partitions stand in columns of {[len(b) for b in columns.values()]}")
        for boxes in columns.values():
            boxes.sort(key=lambda box: box[1])
            for lower, upper in zip(boxes, boxes[1:]):
                width = upper[1] - lower[3]
                widths.append(width)
                if width > CHANNEL_MAX or width < 0:
                    faults.append(f"channel of {width:.2f} um at y {lower[3]:.2f}")
        detail = f"widths {min(widths):.2f} to {max(widths):.2f} um, at most {CHANNEL_MAX}" if widths else ""
        self.record("channels", not faults and bool(widths), detail + " " + "; ".join(faults))

    def check_pins(self):
        x0, y0, x1, y1 = self.design["die"]
        faults = []
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            if pin["location"] is None:
                faults.append(f"{name} is not placed")
                continue
            edge = None
            for prefix, side in self.rules["pin_edges"].items():
                if name.startswith(prefix):
                    edge = side
            x, y = pin["location"]
            distance = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
            if edge is None or distance[edge] > 0.2:
                faults.append(f"{name} is not on the {edge} edge")
        order = self.rules["pin_order"]
        if order:
            heights = {}
            for name, pin in self.design["pins"].items():
                if pin["special"] or pin["location"] is None:
                    continue
                group = next((i for i, prefix in enumerate(order) if name.startswith(prefix)), None)
                if group is None:
                    faults.append(f"{name} is in no bus group")
                    continue
                heights.setdefault(group, []).append(pin["location"][1])
            for group in range(len(order) - 1):
                if group in heights and group + 1 in heights:
                    if min(heights[group]) < max(heights[group + 1]):
                        faults.append(f"{order[group]} pins are not all north of {order[group + 1]}")
            middle = (y0 + y1) / 2
            clock = self.design["pins"].get("clk", {}).get("location")
            if clock is None or abs(clock[1] - middle) > 0.05 * (y1 - y0):
                faults.append("clk is not at mid-height")
        count = sum(1 for pin in self.design["pins"].values() if not pin["special"])
        self.record("pins", not faults, f"{count} pins " + "; ".join(faults[:5]))

    def check_layers(self):
        top = self.rules["top_layer"]
        faults = []
        setting = self.settings.get("MAX_ROUTING_LAYER", "")
        if setting != f"M{top}":
            faults.append(f"MAX_ROUTING_LAYER is {setting or 'unset'}, not M{top}")
        supply_layers = set()
        for name, pin in self.design["pins"].items():
            numbers = [int(layer[1:]) for layer in pin["layers"] if re.match(r"M\d+$", layer)]
            if pin["special"]:
                supply_layers.update(numbers)
            elif not numbers or max(numbers) > top:
                faults.append(f"pin {name} is on {pin['layers']}")
        if supply_layers != {self.rules["supply_layer"]}:
            faults.append(f"supply pins are on M{sorted(supply_layers)}, not M{self.rules['supply_layer']}")
        self.record("layers", not faults, f"signals up to M{top} " + "; ".join(faults[:5]))

    def check_scan(self):
        components = self.design["components"]
        nets_of = {}
        for net, terms in self.design["nets"].items():
            for instance, pin in terms:
                nets_of[(instance, pin)] = net
        scan_flops = {name for name, (master, *rest) in components.items()
                      if "SI" in self.macros.get(master, {}).get("pins", {})}
        faults = []
        lengths = []
        seen = set()
        first = self.rules["first_chain"]
        for chain in range(first, first + self.rules["chains"]):
            end = ("PIN", f"scan_out[{chain}]")
            net = nets_of.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            while net is not None:
                net, found_end = self.follow_scan_net(net, end, nets_of, scan_flops, seen)
                if found_end:
                    break
                length += net is not None
            if net is None:
                faults.append(f"chain {chain} does not reach {end[1]}")
            lengths.append(length)
            if length > CHAIN_MAX:
                faults.append(f"chain {chain} holds {length} flops")
        missing = len(scan_flops - seen)
        if missing:
            faults.append(f"{missing} scan flops are on no chain")
        self.record("scan", not faults,
                    f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                    f"at most {CHAIN_MAX} " + "; ".join(faults[:5]))

    def follow_scan_net(self, net, end, nets_of, scan_flops, seen):
        # Search the net and the buffers and inverters behind it for the next
        # flop's scan input, or else the chain's end
        queue = [net]
        reached_end = False
        for current in queue:
            for instance, pin in self.design["nets"][current]:
                if (instance, pin) == end:
                    reached_end = True
                elif pin == "SI" and instance in scan_flops and instance not in seen:
                    seen.add(instance)
                    return nets_of.get((instance, "QN")), False
                elif instance != "PIN" and pin == "A" and \
                        re.match(r"(BUF|INV|HB)", self.design["components"][instance][0]):
                    output = nets_of.get((instance, "Y"))
                    if output is not None and output not in queue:
                        queue.append(output)
        return (net, True) if reached_end else (None, False)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--only", nargs="+")
    arguments = parser.parse_args()

    print(f"check: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    if design["name"] not in LEVELS:
        print(f"FAIL design {design['name']} has no floorplan targets")
        return 1
    checker = Checker(design, read_lefs(arguments.lef), read_settings(arguments.settings))
    checks = ["utilization", "macros", "halos", "channels", "pins", "layers", "scan"]
    for name in arguments.only or checks:
        getattr(checker, f"check_{name}")()
    passed = sum(checker.results)
    failed = len(checker.results) - passed
    print(f"check_floorplan: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
