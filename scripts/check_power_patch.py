#!/usr/bin/env python3
"""Check that an RTL patch adds no register or latch."""

import argparse
import re
import sys

# Sequential constructs and the kit's flop and latch cells. The clock gate cell holds a latch of its own, but
# it is the change itself and is instantiated through clock_gate, which is not listed.
SEQUENTIAL = [
    ("an always_ff block", re.compile(r"\balways_ff\b")),
    ("an always_latch block", re.compile(r"\balways_latch\b")),
    ("an edge-triggered always block", re.compile(r"\balways\s*@\s*\(\s*(posedge|negedge)\b")),
    ("a nonblocking assignment", re.compile(r"^\s*[A-Za-z_][\w\[\]\.:+ ]*<=(?!=)")),
    ("a flop or latch cell", re.compile(r"\b(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    args = parser.parse_args()

    try:
        lines = open(args.patch).read().split("\n")
    except OSError as error:
        sys.exit(f"power-patch: FAIL {error}")

    # added lines of each file, comments removed
    files = {}
    current = None
    findings = []
    for number, line in enumerate(lines, 1):
        if line.startswith("+++ "):
            current = re.sub(r"^[ab]/", "", line[4:].split("\t")[0].strip())
            files[current] = 0
            continue
        if not line.startswith("+") or current is None:
            continue
        files[current] += 1
        code = line[1:].split("//")[0]
        for name, pattern in SEQUENTIAL:
            if pattern.search(code):
                findings.append(f"{current}: patch line {number} adds {name}: {line[1:].strip()}")
    if not files or not sum(files.values()):
        sys.exit(f"power-patch: FAIL {args.patch} adds no lines")

    added = sum(files.values())
    print(f"power-patch: {args.patch}: {added} lines added in {len(files)} files")
    for finding in findings:
        print(f"power-patch: {finding}")
    if findings:
        sys.exit(f"power-patch: FAIL {len(findings)} registers or latches added")
    print("power-patch: PASS no register or latch added")


if __name__ == "__main__":
    main()
