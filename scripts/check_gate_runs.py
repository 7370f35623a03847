#!/usr/bin/env python3
"""Check a bench run with the SRAM clock gate assertions bound in."""

import argparse
import re
import sys

SUMMARY = re.compile(r"sram_gate: (PASS|FAIL) (\S+): (\d+) cycles, (\d+) in reset, (\d+) in MBIST, "
                     r"(\d+) with an access, (\d+) in test mode, (\d+) closed, (\d+) errors$")
KINDS = ("cycles", "reset", "mbist", "access", "test", "closed")
WORDS = {"cycles": "at all", "reset": "in reset", "mbist": "in MBIST", "access": "with an access",
         "test": "in test mode", "closed": "closed"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--srams", type=int, required=True, help="SRAMs that the run holds")
    parser.add_argument("--need", default="reset,access,closed",
                        help=f"kinds of cycle that every SRAM must see, of {','.join(KINDS[1:])}")
    parser.add_argument("log")
    args = parser.parse_args()
    need = ["cycles"] + args.need.split(",")
    for kind in need:
        if kind not in KINDS:
            sys.exit(f"sram_gate: FAIL unknown kind of cycle {kind}")

    try:
        lines = [line.rstrip("\n") for line in open(args.log, errors="replace")]
    except OSError as error:
        sys.exit(f"sram_gate: FAIL {error}")
    failures = []
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        failures.append("the bench did not pass")

    # one summary a SRAM, every one parsed
    srams = {}
    for line in lines:
        if not line.startswith("sram_gate: "):
            continue
        match = SUMMARY.match(line)
        if not match:
            failures.append(f"unparsed line: {line}")
            continue
        verdict, path = match.group(1), match.group(2)
        counts = dict(zip(KINDS, (int(value) for value in match.groups()[2:8])))
        errors = int(match.group(9))
        if path in srams:
            failures.append(f"{path} reported twice")
        srams[path] = counts
        if verdict != "PASS" or errors:
            failures.append(f"{path}: {verdict} with {errors} errors")
        missing = [kind for kind in need if counts[kind] == 0]
        if missing:
            failures.append(f"{path}: no cycles {', '.join(WORDS[kind] for kind in missing)}")
    if len(srams) != args.srams:
        failures.append(f"{len(srams)} SRAMs reported, not {args.srams}")

    totals = {kind: sum(counts[kind] for counts in srams.values()) for kind in KINDS}
    print(f"sram_gate: {len(srams)} SRAMs, {totals['cycles']} cycles checked: {totals['reset']} in reset, "
          f"{totals['mbist']} in MBIST, {totals['access']} with an access, {totals['test']} in test mode, "
          f"{totals['closed']} closed")
    for failure in failures[:10]:
        print(f"sram_gate: {failure}")
    if len(failures) > 10:
        print(f"sram_gate: {len(failures) - 10} more failures")
    if failures:
        sys.exit(f"sram_gate: FAIL {args.log}")
    print(f"sram_gate: PASS {args.log}")


if __name__ == "__main__":
    main()
