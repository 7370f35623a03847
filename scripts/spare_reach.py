#!/usr/bin/env python3
"""Spare-cell reach of a top level"""

import argparse
import math
import re
import statistics
import sys
import time

UNIT_NAME = re.compile(r"u_[A-Za-z0-9_]+")
PARTITION_NAME = re.compile(r"u_part\d+$")
LOCATION_KINDS = ("PLACED", "FIXED", "COVER")
TIE_MASTER = re.compile(r"^TIE", re.IGNORECASE)
FLOP_MASTER = re.compile(r"DFF|^SDF|^DHL|^DLL|LATCH", re.IGNORECASE)
UNPARSED_SHOWN = 10


def say(message):
    print(f"spare-reach: {message}", flush=True)


class CheckError(Exception):
    pass


def parse_component(tokens):
    """Return (name, master, x, y), with x and y None for an unplaced entry."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("not a component")
    name, master = tokens[1], tokens[2]
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            kind = tokens[index + 1]
            if kind in LOCATION_KINDS:
                place = tokens[index + 2:index + 7]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise ValueError(f"bad {kind} field")
                return name, master, int(place[1]), int(place[2])
            if kind == "UNPLACED":
                return name, master, None, None
        index += 1
    return name, master, None, None


def read_components(path):
    """Read the DEF up to END COMPONENTS and return units, components, unparsed entries."""
    units_per_micron = None
    declared = None
    components = []
    unparsed = []
    statement = []
    finished = False
    try:
        handle = open(path, "r", errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read DEF {path} ({error.strerror})")
    with handle:
        # skip to COMPONENTS, picking up UNITS
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                try:
                    units_per_micron = int(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"unreadable UNITS line: {line.strip()}")
            elif words[0] == "COMPONENTS":
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise CheckError(f"unreadable COMPONENTS line: {line.strip()}")
                break

        # collect statements until END COMPONENTS
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                try:
                    components.append(parse_component(statement))
                except (ValueError, IndexError) as error:
                    unparsed.append(f"{' '.join(statement)} ; ({error})")
                statement = []

    if units_per_micron is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS line before COMPONENTS in {path}")
    if units_per_micron <= 0:
        raise CheckError(f"UNITS DISTANCE MICRONS {units_per_micron} is not positive")
    if declared is None:
        raise CheckError(f"no COMPONENTS section in {path}")
    if not finished:
        raise CheckError(f"{path} ends before END COMPONENTS")
    if statement:
        unparsed.append(f"{' '.join(statement)} (no closing ;)")
    if len(components) + len(unparsed) != declared:
        raise CheckError(f"COMPONENTS declares {declared} entries, "
                         f"{len(components) + len(unparsed)} found")
    return units_per_micron, components, unparsed


def percentile(values, fraction):
    """Nearest-rank percentile, so the figure covers that fraction of the values."""
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def nearest(point, islands):
    x, y = point
    return min((abs(x - island["x"]) + abs(y - island["y"]), number)
               for number, island in islands.items())


def read_used_spares(path, prefix):
    """Spare cells that a net other than their island's tie nets reaches, from the DEF's NETS section."""
    spare_name = re.compile(re.escape(prefix) + r"_\d+_\w+$")
    tie_net = re.compile(re.escape(prefix) + r"_\d+_(lo|hi)$")
    used = set()
    found = False
    in_nets = False
    net = None
    with open(path, "r", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = found = True
                continue
            if not in_nets:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-" and len(words) > 1:
                net = words[1]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                # a spare flop's clock pin is on the tree from the start
                if net and spare_name.match(match.group(1)) and match.group(2) != "CLK" and not tie_net.match(net):
                    used.add(match.group(1))
    if not found:
        raise CheckError(f"no NETS section in {path}")
    return used


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def run(arguments):
    if arguments.max_reach <= 0:
        raise CheckError(f"--max-reach {arguments.max_reach} must be positive")

    # read placement
    started = time.monotonic()
    say(f"reading DEF {arguments.definition}")
    units_per_micron, components, unparsed = read_components(arguments.definition)
    say(f"read {len(components)} components in {time.monotonic() - started:.1f} s")
    if unparsed:
        for entry in unparsed[:UNPARSED_SHOWN]:
            say(f"FAIL unparsed COMPONENTS entry: {entry}")
        raise CheckError(f"unparsed COMPONENTS entries: {len(unparsed)}")

    # sort cells into islands and units
    spare_name = re.compile(re.escape(arguments.prefix) + r"_(\d+)_(\w+)$")
    excluded = set(arguments.exclude)
    spares = {}
    unit_cells = {}
    unplaced = []
    for name, master, x, y in components:
        match = spare_name.match(name)
        if match:
            unit = None
        else:
            unit_match = UNIT_NAME.match(name)
            if not unit_match:
                continue
            unit = unit_match.group(0)
            if PARTITION_NAME.match(unit) or unit in excluded:
                continue
        if x is None:
            unplaced.append(name)
            continue
        point = (x / units_per_micron, y / units_per_micron)
        if unit is None:
            spares.setdefault(match.group(1), []).append((point, master, name))
        else:
            unit_cells.setdefault(unit, []).append(point)
    if unplaced:
        for name in unplaced[:UNPARSED_SHOWN]:
            say(f"FAIL {name} has no placement")
        raise CheckError(f"unplaced spare or unit cells: {len(unplaced)}")

    # Place each island at the centre of its cells. A cell that an ECO put into use (a pin on a net
    # other than the island's tie nets) is counted apart, so the figures are those of what remains.
    used = read_used_spares(arguments.definition, arguments.prefix)
    for name in sorted(used):
        say(f"spare cell {name} is in use")
    islands = {}
    for number, cells in spares.items():
        x_values = [point[0] for point, _, _ in cells]
        y_values = [point[1] for point, _, _ in cells]
        gates = sum(1 for _, master, name in cells
                    if not TIE_MASTER.search(master) and not FLOP_MASTER.search(master) and name not in used)
        islands[number] = {"x": (min(x_values) + max(x_values)) / 2,
                           "y": (min(y_values) + max(y_values)) / 2,
                           "cells": len(cells), "gates": gates,
                           "used": sum(1 for _, _, name in cells if name in used)}
    say(f"{len(islands)} islands, {len(unit_cells)} units")
    if not islands:
        raise CheckError(f"no spare islands named {arguments.prefix}_<NN>_<cell>")
    if not unit_cells:
        raise CheckError("no top-level units (u_...) with placed cells")
    missing = [unit for unit in arguments.require if unit not in unit_cells]
    for unit in missing:
        say(f"FAIL required unit {unit} has no cells"
            + (" (excluded)" if unit in excluded or PARTITION_NAME.match(unit) else ""))
    if missing:
        raise CheckError(f"required units without cells: {len(missing)}")

    # measure each unit
    reaches = {}
    unit_rows = []
    for unit in sorted(unit_cells):
        points = unit_cells[unit]
        median = (statistics.median(x for x, _ in points),
                  statistics.median(y for _, y in points))
        island = nearest(median, islands)[1]
        distances = [nearest(point, islands)[0] for point in points]
        median_distance = percentile(distances, 0.5)
        reach = percentile(distances, 0.9)
        reaches[unit] = reach
        unit_rows.append([unit, len(points), f"{median[0]:.1f}", f"{median[1]:.1f}",
                          island, f"{median_distance:.1f}", f"{reach:.1f}"])
    island_rows = [[number, island["cells"], island["used"], island["gates"], f"{island['x']:.1f}",
                    f"{island['y']:.1f}"]
                   for number, island in sorted(islands.items(), key=lambda item: int(item[0]))]

    # report
    island_table = format_table(["island", "cells", "in use", "free gates", "x (um)", "y (um)"], island_rows)
    unit_table = format_table(["unit", "cells", "median x (um)", "median y (um)", "island by the median place",
                               "median distance (um)", "90% reach (um)"], unit_rows)
    text = f"{island_table}\n\n{unit_table}\n"
    print()
    print(text)
    if arguments.output:
        try:
            with open(arguments.output, "w") as handle:
                handle.write(text)
        except OSError as error:
            raise CheckError(f"cannot write {arguments.output} ({error.strerror})")

    # judge the 90% reach
    failures = [unit for unit in sorted(reaches) if reaches[unit] > arguments.max_reach]
    for unit in failures:
        say(f"FAIL {unit} is {reaches[unit]:.1f} um from the nearest island "
            f"(limit {arguments.max_reach:g} um)")
    if failures:
        return 1
    say(f"PASS every unit within {arguments.max_reach:g} um of an island")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Distance from each top-level unit "
                                     "to the nearest spare-cell island.")
    parser.add_argument("definition", metavar="DEF", help="top-level DEF")
    parser.add_argument("--max-reach", type=float, required=True,
                        help="largest 90th-percentile distance in um")
    parser.add_argument("--prefix", default="spare_top", help="spare cell name prefix")
    parser.add_argument("--exclude", action="append", default=[], metavar="UNIT",
                        help="unit to leave out (repeatable)")
    parser.add_argument("--require", action="append", default=[], metavar="UNIT",
                        help="unit that must have cells (repeatable)")
    parser.add_argument("--output", help="file for the tables")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
