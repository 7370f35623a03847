#!/usr/bin/env python3
# Power breakdown of a signed-off level

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Groups of the breakdown and their headings
COLUMNS = [
    ("macro_constant", "macro const"),
    ("macro_clock", "macro clock"),
    ("macro_other", "macro other"),
    ("tree_cells", "tree cells"),
    ("tree_wires", "tree wires"),
    ("register_clock", "reg clock"),
    ("register_data", "reg data"),
    ("logic", "logic"),
    ("leakage", "leakage"),
]
SIGNOFF_GROUPS = ("clock", "sequential", "combinational", "macro")
# Cells that synthesis leaves unnamed and the layout adds
UNNAMED = re.compile(r"^(_\d+_$|hold|rebuffer|input|output|remap|load_slew|port_buffer|split|wire|clkload|clkbuf)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")


class Fault(Exception):
    pass


def say(text):
    print(f"power-breakdown: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"missing {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{where}: {text!r} is not a number") from None


# Sign-off report
def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
        figures = {key: figure["value"] for key, figure in check["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise Fault(f"{path}: no power check with figures ({error})") from None
    if check.get("status") != "pass":
        raise Fault(f"{path}: the power check did not pass ({check.get('status')})")
    for key in ["power_mw", *(f"{group}_power_mw" for group in SIGNOFF_GROUPS)]:
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"{path}: no figure {key}")
    return report, figures


def tcl_words(text, where):
    """The words of a value that the sign-off wrote: a quoted string or [list "..." ...]."""
    inner = text[6:-1] if text.startswith("[list ") and text.endswith("]") else text
    words = re.findall(r'"((?:[^"\\]|\\.)*)"\s*', inner)
    if re.sub(r'"((?:[^"\\]|\\.)*)"\s*', "", inner).strip():
        raise Fault(f"{where}: unparsed value {text[:80]!r}")
    return [re.sub(r"\\(.)", r"\1", word) for word in words]


def read_session(path, keys=("libs", "odb", "spef", "annotate")):
    """The variables that the sign-off set in one of its sessions."""
    values = {}
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("if {[catch {"):
            break
        if match := re.fullmatch(r"set ::so::(\w+) (.*)", line):
            values[match[1]] = tcl_words(match[2], f"{path} line {line_number}")
        elif line not in ("fconfigure stdout -buffersize 1000000", "namespace eval ::so {}"):
            raise Fault(f"{path} line {line_number}: unparsed {line[:80]!r}")
    for key in keys:
        if key not in values:
            raise Fault(f"{path}: no variable {key}")
    return values


def read_instances(path):
    rows = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Fault(f"{path}: unexpected header")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path} line {line_number}: unparsed {line[:80]!r}")
        where = f"{path} line {line_number}"
        rows[fields[0]] = {"cell": fields[1], "internal": number(fields[2], where), "switching": number(fields[3], where),
                           "leakage": number(fields[4], where), "total": number(fields[5], where)}
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def read_groups(path):
    """The sign-off's groups of instances and its clocks."""
    groups, clocks = {}, []
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            if not (match := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line)):
                raise Fault(f"{path} line {line_number}: unparsed {line[:80]!r}")
            groups[match[2]] = match[1]
        elif line.startswith("CLOCK "):
            if not (match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)):
                raise Fault(f"{path} line {line_number}: unparsed {line[:80]!r}")
            clocks.append((match[1], number(match[2], f"{path} line {line_number}") * 1e9, int(match[3])))
    if not clocks:
        raise Fault(f"{path}: no clock")
    return groups, clocks


def read_activity(path):
    """{pin: (toggles per second, duty)} of the workload, pins named with '.' as the divider."""
    activity = {}
    lines = need(path).read_text().splitlines()
    for line_number, line in enumerate(lines, 1):
        # The sign-off's own annotation follows the table.
        if line.startswith("foreach {objects setter} "):
            break
        match = re.fullmatch(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            raise Fault(f"{path} line {line_number}: unparsed {line[:80]!r}")
        where = f"{path} line {line_number}"
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (number(match[2], where), number(match[3], where))
    if not activity:
        raise Fault(f"{path}: no activity")
    return activity


def macro_constants(config):
    """power.macro_mw of a sign-off configuration and its includes."""
    found, queue = {}, [Path(config)]
    while queue:
        path = need(queue.pop())
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Fault(f"{path}: {error}") from None
        includes = data.get("include", [])
        queue += [Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
        found |= data.get("power", {}).get("macro_mw", {})
    return found


# Sessions in the timer
def run_timer(args, env, log, what):
    say(f"timer session: {what}, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run([*args.timer.split(), str(args.tcl)], env=dict(os.environ, **env), stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("power-breakdown: ") and not line.startswith("power-breakdown: gate "):
            print(line, flush=True)
    if status or not re.search(r"^power-breakdown: PASS", text, re.M):
        raise Fault(f"the timer session failed (exit {status}), see {log}")
    say(f"timer session done in {time.time() - start:.0f} s")
    return text


def design_session(args, session, folder):
    for path in [*session["libs"], session["odb"][0], session["spef"][0], session["annotate"][0]]:
        need(path)
    env = {"POWER_JOB": "design", "POWER_LIBS": " ".join(session["libs"]), "POWER_ODB": session["odb"][0],
           "POWER_SPEF": session["spef"][0], "POWER_PORTS": str(need(folder / "power" / "ports.sdc")),
           "POWER_ACTIVITY": session["annotate"][0], "POWER_MODE": str(need(folder / "power" / "mode.sdc")),
           "POWER_TABLE": str(args.out / "instances.tsv"), "POWER_PINS": str(args.out / "pins.tsv")}
    run_timer(args, env, args.out / "session.log", f"power of {folder.name} with the clock pins apart")


def gate_session(args, session, lefs, cases):
    """{case: watts} of one clock gate cell for each case."""
    env = {"POWER_JOB": "gate", "POWER_LIBS": " ".join(session["libs"]), "POWER_LEFS": " ".join(lefs),
           "POWER_GATE_CELL": args.gate_cell, "POWER_GATE_NETLIST": str(args.out / "gates.v"),
           "POWER_GATE_CASES": " ".join("{" + " ".join(str(word) for word in case) + "}" for case in cases)}
    text = run_timer(args, env, args.out / "gates.log", f"{len(cases)} {args.gate_cell} clock gates")
    found = {}
    for line in text.splitlines():
        if line.startswith("power-breakdown: gate "):
            fields = line.split()
            if len(fields) != 6:
                raise Fault(f"{args.out / 'gates.log'}: unparsed {line[:80]!r}")
            found[fields[2]] = sum(number(field, "gates.log") for field in fields[3:])
    if len(found) != len(cases):
        raise Fault(f"the gate session gave {len(found)} of {len(cases)} gates, see {args.out / 'gates.log'}")
    return found


def read_table(path):
    rows = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w":
        raise Fault(f"{path}: unexpected header")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if len(fields) != 7 or fields[2] not in ("macro", "register", "other") or (fields[2] == "other") != (fields[6] == ""):
            raise Fault(f"{where}: unparsed {line[:80]!r}")
        rows[fields[0]] = {"cell": fields[1], "class": fields[2], "internal": number(fields[3], where),
                           "switching": number(fields[4], where), "leakage": number(fields[5], where),
                           "clock_pin": number(fields[6], where) if fields[6] else None}
    return rows


def read_pins(path):
    pins, loads, gated, slews = defaultdict(list), {}, {}, {}
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if fields[0] == "pin" and len(fields) == 5 and fields[3] in ("input", "output", "bidirect") and fields[4] in "01":
            pins[fields[1]].append((fields[2], fields[3], fields[4] == "1"))
        elif fields[0] == "net" and len(fields) >= 2:
            loads.setdefault(fields[1], []).extend(fields[2:])
        elif fields[0] == "gated" and len(fields) == 3:
            gated.setdefault(fields[2], fields[1])
        elif fields[0] == "slew" and len(fields) == 5:
            slews[fields[1]] = (fields[2], number(fields[3], where), number(fields[4], where))
        else:
            raise Fault(f"{where}: unparsed {line[:80]!r}")
    return pins, loads, gated, slews


# Attribution
def attribute(base, loads, blocks, groups):
    """The unit of each instance: the first part of its name, or for an unnamed cell the unit of most of its loads.

    A macro at the level's top is a unit of its own, and the cells that drive it count apart."""
    unit = {}
    for name, row in base.items():
        head = re.split(r"[./]", name, maxsplit=1)
        if name in blocks:
            unit[name] = name
        elif PHYSICAL.match(row["cell"]):
            unit[name] = "(fill, taps)"
        elif name.startswith("spare_"):
            unit[name] = "(spare cells)"
        elif groups.get(name) == "clock" and (len(head) == 1 or UNNAMED.match(name)):
            unit[name] = "(clock tree)"
        elif not UNNAMED.match(name):
            unit[name] = head[0] if len(head) > 1 else "(level)"
    # Walk back from the named cells until no unnamed cell has a named load left
    changed = True
    while changed:
        changed = False
        for name in base:
            if name in unit:
                continue
            votes = Counter("(block inputs)" if load in blocks else unit[load] for load in loads.get(name, []) if load in unit)
            if votes:
                unit[name] = max(sorted(votes), key=votes.get)
                changed = True
    for name in base:
        unit.setdefault(name, "(ports)")
    return unit


def register_group(name):
    name = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))
    return re.sub(r"^(spare_\w+?)_\d+_", r"\1_*_", name)


def split(name, base, mine, group, constant):
    """The parts of an instance's power, in watts."""
    parts = dict.fromkeys((key for key, _ in COLUMNS), 0.0)
    parts["leakage"] = base["leakage"]
    if group == "macro":
        clock = mine["clock_pin"] or 0.0
        parts["macro_constant"] = constant
        parts["macro_clock"] = clock
        parts["macro_other"] = base["internal"] - clock + base["switching"]
    elif group == "clock":
        parts["tree_cells"] = base["internal"]
        parts["tree_wires"] = base["switching"]
    elif group == "sequential":
        if mine["clock_pin"] is None:
            raise Fault(f"{name} is a register to the sign-off but not to the timer session")
        parts["register_clock"] = mine["clock_pin"]
        parts["register_data"] = base["internal"] - mine["clock_pin"] + base["switching"]
    else:
        parts["logic"] = base["internal"] + base["switching"]
    return parts


# Tables
def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(fraction):
    return f"{fraction * 100:.1f}"


def rst_table(header, rows):
    """A simple table; the first column is left-aligned, the others right-aligned."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header, *rows]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def pin_rate(activity, instance, pin):
    return activity.get(f"{instance.replace('/', '.')}.{pin}")


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by unit and by group")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off output folder")
    parser.add_argument("--config", required=True, type=Path, help="the level's sign-off configuration")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FOLDER",
                        help="a hardened block and the sign-off output folder of its own run")
    parser.add_argument("--out", required=True, type=Path, help="folder for the tables and the sessions' files")
    parser.add_argument("--title", help="title of the tables (default: the level's name)")
    parser.add_argument("--tcl", type=Path, default=Path(__file__).with_name("power_breakdown.tcl"))
    parser.add_argument("--timer", required=True, help="command that runs a Tcl session in the timer")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R", help="clock gate cell of the SRAM estimate")
    parser.add_argument("--registers", type=int, default=20, help="register groups shown, by power")
    parser.add_argument("--reuse", action="store_true", help="read the design session's tables of an earlier run in --out")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except Fault as fault:
        say(f"FAIL {fault}")
        return 1


def breakdown(args):
    start = time.time()
    folder = args.signoff

    # Read the sign-off's figures, groups and activity
    say(f"reading {folder}")
    report, figures = read_report(folder)
    session = read_session(folder / "power" / "power.tcl")
    lefs = read_session(folder / "layout" / "export.tcl", ("lefs",))["lefs"]
    base = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(Path(session["annotate"][0]))
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    constants = macro_constants(args.config)
    for entry in args.block:
        master, _, block_folder = entry.partition("=")
        constants[master] = read_report(Path(block_folder))[1]["power_mw"]
    level = report.get("name") or folder.name
    title = args.title or level
    source, period_ns, _ = max(clocks, key=lambda clock: clock[2])
    cycles = 1e9 / period_ns
    say(f"{len(base)} instances, {len(activity)} pins with activity, clock {source} at {period_ns:.4g} ns")

    # Run the timer with the clock pins apart
    args.out.mkdir(parents=True, exist_ok=True)
    if args.reuse:
        say(f"reusing the design session's tables in {args.out}")
    else:
        design_session(args, session, folder)
    mine = read_table(args.out / "instances.tsv")
    pins, loads, gated, slews = read_pins(args.out / "pins.tsv")
    if mine.keys() != base.keys():
        raise Fault(f"the session and the sign-off name the instances differently ({len(mine)} and {len(base)})")
    drift = sum(abs(mine[name][key] - base[name][key]) for name in base for key in ("internal", "switching", "leakage"))
    say(f"the session's power differs from the sign-off's by {drift * 1e3:.6f} mW over all instances")
    if drift * 1e3 > 0.01:
        raise Fault(f"the session's power differs from the sign-off's by {drift * 1e3:.4f} mW")

    # Split every instance into groups
    blocks = {name for name in base if mine[name]["class"] == "macro" and not re.search(r"[./]", name)}
    unit = attribute(base, loads, blocks, groups)
    masters, parts, group_of = {}, {}, {}
    for name, row in base.items():
        group_of[name] = "macro" if mine[name]["class"] == "macro" else groups.get(name, "combinational")
        constant = 0.0
        if group_of[name] == "macro":
            masters[name] = row["cell"]
            constant = constants.get(row["cell"], 0.0) / 1e3
        parts[name] = split(name, row, mine[name], group_of[name], constant)
    total = sum(sum(part.values()) for part in parts.values())
    residual = figures["power_mw"] - total * 1e3
    say(f"parts add up to {total * 1e3:.4f} mW, sign-off power_mw {figures['power_mw']:.4f} mW, "
        f"residual {residual:+.5f} mW")
    if abs(residual) > 0.01:
        raise Fault(f"the parts add up to {total * 1e3:.4f} mW, not the sign-off's {figures['power_mw']:.4f} mW")
    for group in SIGNOFF_GROUPS:
        found = sum(sum(parts[name].values()) for name in parts if group_of[name] == group) * 1e3
        if abs(found - figures[f"{group}_power_mw"]) > 0.01:
            raise Fault(f"the group {group} adds up to {found:.4f} mW, not the sign-off's "
                        f"{figures[f'{group}_power_mw']:.4f} mW")

    # Power by unit
    by_unit = defaultdict(lambda: dict.fromkeys((key for key, _ in COLUMNS), 0.0))
    counts = Counter()
    for name, part in parts.items():
        counts[unit[name]] += 1
        for key, _ in COLUMNS:
            by_unit[unit[name]][key] += part[key]
    order = sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))
    sums = {key: sum(by_unit[name][key] for name in order) for key, _ in COLUMNS}
    rows = [[name, counts[name], *(mw(by_unit[name][key]) for key, _ in COLUMNS), mw(sum(by_unit[name].values()))]
            for name in order]
    rows.append(["total", len(parts), *(mw(sums[key]) for key, _ in COLUMNS), mw(sum(sums.values()))])
    text = [heading(title, "="),
            f"Sign-off power_mw is {figures['power_mw']:.3f} mW with the clock {source} at {period_ns:.4g} ns. "
            f"The parts below add up to {total * 1e3:.4f} mW, a residual of {residual:+.4f} mW. The session that "
            f"splits off the clock pins differs from the sign-off's power by {drift * 1e3:.4f} mW over all "
            f"instances. Power is in mW.\n",
            heading("Power by group", "-"),
            rst_table(["group", "mW", "share (%)"],
                      [*([label, mw(sums[key]), pct(sums[key] / total)] for key, label in COLUMNS),
                       ["total", mw(total), "100.0"]]),
            heading("Power by unit", "-"), rst_table(["unit", "cells", *(label for _, label in COLUMNS), "total"], rows)]

    # Clock gates
    behind = Counter(gated.values())
    rows = []
    for name, row in sorted(base.items()):
        if CLOCK_GATE.match(row["cell"]):
            enable = pin_rate(activity, name, "ENA")
            if enable is None:
                raise Fault(f"the clock gate {name} has no activity at ENA")
            rows.append([name, pct(enable[1]), behind[name], mw(sum(parts[name].values()))])
    text.append(heading("Clock gates", "-"))
    text.append(rst_table(["gate", "enable high (%)", "sinks", "own"], rows) if rows else "The level has no clock gate.\n")

    # SRAMs, and the estimate of a clock gate in front of each ungated one
    srams = [name for name in sorted(masters) if SRAM.match(masters[name])]
    rates = {}
    for name in srams:
        rates[name] = [pin_rate(activity, name, pin) for pin in ("ce_in", "we_in", "clk")]
        if None in rates[name]:
            raise Fault(f"the SRAM {name} has no activity at ce_in, we_in or clk")
    ungated = [name for name in srams if name not in gated]
    estimate = {}
    if ungated:
        cases = []
        for name in ungated:
            if name not in slews:
                raise Fault(f"the session gave no slew at the clock pin of {name}")
            enable, _, clock = rates[name]
            cases.append([name.replace("/", "."), *clock, *enable, slews[name][1], slews[name][2]])
        gates = gate_session(args, session, lefs, cases)
        estimate = {name: gates[name.replace("/", ".")] for name in ungated}
    rows = []
    for name in srams:
        enable, write, clock = rates[name]
        part = parts[name]
        saving = ""
        if name in estimate:
            saving = mw(part["macro_clock"] * (1 - enable[1]) - estimate[name])
        rows.append([name, masters[name], pct(enable[1]), pct(write[1]), pct(clock[0] / 2 / cycles),
                     gated.get(name, "none"), mw(part["macro_constant"]), mw(part["macro_clock"]),
                     mw(part["macro_other"] + part["leakage"]), saving])
    if rows:
        text.append(heading("SRAMs", "-"))
        text.append(rst_table(["SRAM", "macro", "access (%)", "we_in high (%)", "clock edges (%)", "clock gate",
                               "const", "clock pin", "other", "gate saves"], rows))

    # Register groups
    registers = defaultdict(list)
    for name in parts:
        if group_of[name] == "sequential":
            registers[register_group(name)].append(name)
    rows = []
    for group, names in registers.items():
        changes = []
        for name in names:
            found = [rate[0] for pin, direction, _ in pins[name] if direction == "output"
                     if (rate := pin_rate(activity, name, pin)) is not None]
            if found:
                changes.append(max(found) / cycles)
        behind_gate = sum(name in gated for name in names)
        power = sum(parts[name]["register_clock"] + parts[name]["register_data"] + parts[name]["leakage"] for name in names)
        rows.append((power, [group, len(names), pct(sum(changes) / len(changes)) if changes else "no output",
                             pct(behind_gate / len(names)), mw(sum(parts[name]["register_clock"] for name in names)),
                             mw(power)]))
    rows.sort(key=lambda row: -row[0])
    header = ["registers", "count", "changes (%)", "gated (%)", "clock pins", "total"]
    (args.out / "registers.rst").write_text(heading(f"{title} register groups", "=") + "\n"
                                            + rst_table(header, [row for _, row in rows]))
    text.append(heading("Register groups", "-"))
    text.append(rst_table(header, [row for _, row in rows[:args.registers]]))
    text.append(f"The table shows the {min(args.registers, len(rows))} register groups of {len(rows)} with the most "
                f"power. registers.rst beside this file holds them all.\n")

    (args.out / "power.rst").write_text("\n".join(text))
    (args.out / "parts.tsv").write_text(
        "instance\tcell\tunit\tgroup\t" + "\t".join(key for key, _ in COLUMNS) + "\n"
        + "".join(f"{name}\t{base[name]['cell']}\t{unit[name]}\t{group_of[name]}\t"
                  + "\t".join(f"{parts[name][key]:.6e}" for key, _ in COLUMNS) + "\n" for name in parts))
    say(f"PASS {title}: {total * 1e3:.3f} mW in {len(by_unit)} units, residual {residual:+.4f} mW, "
        f"tables in {args.out / 'power.rst'}, done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
