#!/usr/bin/env python3
# MBIST fail-flag map of both levels

import argparse
import os
import re
import sys

# Flag order of the hardware
# The controller's flag vector holds the top's three flags and then each partition's bist_fail[4:0].
TOP_SRAMS = ["u_act_buf0", "u_act_buf1", "u_outlier_buf"]
PARTITION_SRAMS = ["u_wbank0", "u_wbank1", "u_wbank2", "u_wbank3", "u_gather"]
FLAGS_PER_PARTITION = len(PARTITION_SRAMS)

# Bit of the first flag in the status packet's res_tdata
STATUS_FLAG_BIT = 80

MACRO = re.compile(r"^\s*(fakeram\w*)\s+\\?(\S+)\s*\(", re.M)
PARTITION = re.compile(r"^\s*gemv_partition\s+\\?(\S+)\s*\(", re.M)
SECTION = "Scan and MBIST maps"


def fail(message):
    print(f"mbist-map: FAIL {message}")


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def read_macros(netlist):
    # SRAM wrappers by the name of the macro inside them
    macros = {}
    with open(netlist) as handle:
        for master, name in MACRO.findall(handle.read()):
            if not name.endswith("/u_macro"):
                sys.exit(f"mbist-map: FAIL macro {name} of {netlist} sits in no SRAM wrapper")
            macros[name[:-len("/u_macro")]] = master
    return macros


def read_partitions(netlist):
    with open(netlist) as handle:
        names = PARTITION.findall(handle.read())
    partitions = {}
    for name in names:
        match = re.fullmatch(r"u_part(\d+)", name)
        if not match:
            sys.exit(f"mbist-map: FAIL partition instance {name} of {netlist} has no index")
        partitions[int(match.group(1))] = name
    return partitions


def section_text(plan):
    # Body of the plan's section, up to the next heading of any level
    lines = open(plan).read().splitlines()
    for start in range(len(lines) - 1):
        if lines[start].strip() == SECTION and re.fullmatch(r"([=\-~^])\1{2,}", lines[start + 1].strip()):
            break
    else:
        sys.exit(f"mbist-map: FAIL {plan} has no section {SECTION}")
    body = []
    for number in range(start + 2, len(lines)):
        underline = lines[number + 1].strip() if number + 1 < len(lines) else ""
        if lines[number].strip() and re.fullmatch(r"([=\-~^])\1{2,}", underline) and len(underline) >= len(lines[number].strip()):
            break
        body.append(lines[number])
    return "\n".join(body)


def list_tables(text):
    # Rows of each list-table, as lists of cell texts
    tables = []
    rows = None
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None:
            match = re.match(r"^\s+\* - (.*)$", line)
            if match:
                rows.append([match.group(1).strip()])
                continue
            match = re.match(r"^\s+- (.*)$", line)
            if match and rows:
                rows[-1].append(match.group(1).strip())
            elif line and not line[0].isspace():
                rows = None
    return tables


def plan_flags(plan):
    # Flag of each SRAM as the plan gives it, by table and by sentence
    text = section_text(plan)
    flags = {}
    for rows in list_tables(text):
        header = [cell.strip("`") for cell in rows[0]] if rows else []
        if sorted(header[1:]) != sorted(PARTITION_SRAMS):
            continue
        for row in rows[1:]:
            instance = row[0].strip("`")
            for sram, cell in zip(header[1:], row[1:]):
                if not cell.isdigit():
                    sys.exit(f"mbist-map: FAIL the plan's table gives {cell!r} for {instance}/{sram}")
                flags[f"{instance}/{sram}"] = int(cell)
    if not flags:
        sys.exit(f"mbist-map: FAIL the plan's section {SECTION} has no table of partition flags")
    for bit, instance in re.findall(r"[Bb]it (\d+) (?:is )?``(\w+)``", text):
        flags[instance] = int(bit)
    return flags


def main():
    parser = argparse.ArgumentParser(description="Write the MBIST fail-flag maps and check them against the plan")
    parser.add_argument("--top-netlist", required=True, help="final netlist of gemv_engine")
    parser.add_argument("--partition-netlist", required=True, help="final netlist of gemv_partition")
    parser.add_argument("--plan", required=True, help="design plan that documents the map")
    parser.add_argument("--top-output", required=True, help="map of the engine's flags to write")
    parser.add_argument("--partition-output", required=True, help="map of the partition's flags to write")
    args = parser.parse_args()

    for path in (args.top_netlist, args.partition_netlist, args.plan):
        if not os.path.isfile(path):
            fail(f"no {path}")
            return 1

    # Read the SRAMs of both levels
    top_macros = read_macros(args.top_netlist)
    partition_macros = read_macros(args.partition_netlist)
    partitions = read_partitions(args.top_netlist)
    print(f"mbist-map: gemv_engine holds {len(top_macros)} SRAMs and {len(partitions)} partitions, "
          f"gemv_partition {len(partition_macros)} SRAMs")
    failures = []
    if sorted(top_macros) != sorted(TOP_SRAMS):
        failures.append(f"gemv_engine holds SRAMs {', '.join(sorted(top_macros))}, not {', '.join(TOP_SRAMS)}")
    if sorted(partition_macros) != sorted(PARTITION_SRAMS):
        failures.append(f"gemv_partition holds SRAMs {', '.join(sorted(partition_macros))}, "
                        f"not {', '.join(PARTITION_SRAMS)}")
    if sorted(partitions) != list(range(len(partitions))) or not partitions:
        failures.append(f"gemv_engine holds partitions {', '.join(partitions[index] for index in sorted(partitions))}")
    for failure in failures:
        fail(failure)
    if failures:
        return 1

    # Number the flags in the hardware's order
    rows = []
    for flag, sram in enumerate(TOP_SRAMS):
        rows.append((flag, sram, top_macros[sram]))
    for index in sorted(partitions):
        for position, sram in enumerate(PARTITION_SRAMS):
            flag = len(TOP_SRAMS) + FLAGS_PER_PARTITION * index + position
            rows.append((flag, f"{partitions[index]}/{sram}", partition_macros[sram]))
    print(f"mbist-map: {len(rows)} flags")

    # Compare with the plan
    documented = plan_flags(args.plan)
    mismatches = []
    for flag, sram, _ in rows:
        if sram not in documented:
            mismatches.append(f"{sram} has flag {flag}, and the plan gives none")
        elif documented[sram] != flag:
            mismatches.append(f"{sram} has flag {flag}, the plan gives {documented[sram]}")
    for sram in sorted(set(documented) - {row[1] for row in rows}):
        mismatches.append(f"the plan gives flag {documented[sram]} to {sram}, which the netlists lack")
    for mismatch in mismatches:
        fail(mismatch)
    if mismatches:
        fail(f"{len(mismatches)} flags differ from {shown_path(args.plan)}, section {SECTION}")
        return 1
    print(f"mbist-map: all {len(rows)} flags agree with {shown_path(args.plan)}, section {SECTION}")

    # Write both maps
    header = [
        "# Generated by scripts/write_mbist_map.py. Do not edit.",
        f"# netlists {shown_path(args.top_netlist)} {shown_path(args.partition_netlist)}",
        f"# checked against the design plan, section {SECTION}",
    ]
    top_lines = ["# MBIST fail flags of gemv_engine"] + header + [
        f"# {len(rows)} SRAMs, flags in MBIST_FAIL of the status packet",
        "#",
        "# <flag> <res_tdata bit> <SRAM> <macro>",
    ]
    top_lines += [f"{flag} {STATUS_FLAG_BIT + flag} {sram} {master}" for flag, sram, master in rows]
    partition_lines = ["# MBIST fail flags of gemv_partition"] + header + [
        f"# {len(PARTITION_SRAMS)} SRAMs, flags on bist_fail",
        "#",
        "# <bist_fail bit> <SRAM> <macro>",
    ]
    partition_lines += [f"{bit} {sram} {partition_macros[sram]}" for bit, sram in enumerate(PARTITION_SRAMS)]
    for path, lines in ((args.top_output, top_lines), (args.partition_output, partition_lines)):
        with open(path + ".new", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(path + ".new", path)
    print(f"mbist-map: PASS maps written to {args.top_output} and {args.partition_output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
