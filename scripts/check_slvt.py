#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys

# Cells without a logic function are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)


def count_cells(netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    with open(netlist) as handle:
        for match in CELL.finditer(handle.read()):
            if PHYSICAL.match(match.group(1)):
                physical += 1
            else:
                counts[match.group(2)] += 1
    return counts, physical


def share(counts):
    total = sum(counts.values())
    return counts["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level and of the whole design")
    parser.add_argument("--level", action="append", required=True, metavar="NAME:COPIES:NETLIST",
                        help="a level, the number of its instances in the design, and its netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    args = parser.parse_args()

    failures = 0
    whole = {"R": 0, "L": 0, "SL": 0}
    for entry in args.level:
        name, copies, netlist = entry.split(":", 2)
        counts, physical = count_cells(netlist)
        fraction = share(counts)
        print(f"slvt: {name} from {netlist}")
        if fraction is None:
            print(f"slvt: FAIL {name} has no standard cells in its netlist")
            failures += 1
            continue
        for vt in whole:
            whole[vt] += int(copies) * counts[vt]
        verdict = "PASS" if fraction * 100 <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"slvt: {verdict} {name} {counts['SL']} SLVT of {sum(counts.values())} cells, {fraction:.1%} "
              f"(LVT {counts['L']}, RVT {counts['R']}; {physical} fill, decap and tap cells left out), "
              f"at most {args.limit:g}%")

    fraction = share(whole)
    if fraction is None:
        print("slvt: FAIL no cells counted")
        return 1
    copies = " + ".join(f"{entry.split(':')[1]} x {entry.split(':')[0]}" for entry in args.level)
    verdict = "PASS" if fraction * 100 <= args.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"slvt: {verdict} whole design ({copies}) {whole['SL']} SLVT of {sum(whole.values())} cells, "
          f"{fraction:.1%}, at most {args.limit:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
