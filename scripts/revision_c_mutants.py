#!/usr/bin/env python3
"""Run the testbench's revision-C runs on mutants of revision C's logic.

Each mutant replaces one piece of text in the patched copy of the command
unit (tests/cases/revision_c_mutants/mutants.txt). A mutant is caught when
the unit bench of the command unit fails, or one of the given runs of the
engine's testbench fails or hangs; every mutant must be caught, and with no
mutant the unit bench and every run must pass. The simulator's command and
the unit bench's come from the make file.

Usage:
  revision_c_mutants.py --design DESIGN.json --rtl RTL_DIR --mutants FILE
      --work DIR --sim "SIMULATOR ARGS" --models "FILES" --run "+test=..." [...]
      --unit "COMMAND" [--jobs N]
"""

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys

UNIT = "command_unit.sv"


def read_mutants(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"mutants: FAIL {path}:{number} has {len(fields)} fields, not 3")
            mutants.append(tuple(fields))
    if not mutants:
        sys.exit(f"mutants: FAIL {path} holds no mutants")
    return mutants


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True, help="design description of the revision-C copy")
    parser.add_argument("--rtl", required=True, help="the revision-C copy of the RTL")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--models", default="")
    parser.add_argument("--run", action="append", required=True, help="plusargs of a run")
    parser.add_argument("--unit", required=True, help="the unit bench's command, given RTL_DIR=folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    sources = design["files"] + design["bench"]["files"]
    rtl = os.path.normpath(args.rtl)
    original = open(os.path.join(rtl, UNIT)).read()
    mutants = read_mutants(args.mutants)
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    def prepare(name, old, new):
        folder = os.path.join(args.work, name)
        os.makedirs(folder)
        text = original
        if old is not None:
            if text.count(old) != 1:
                sys.exit(f"mutants: FAIL {name}: the copy holds its text {text.count(old)} times, not once")
            text = text.replace(old, new)
        with open(os.path.join(folder, UNIT), "w") as handle:
            handle.write(text)
        shutil.copy(os.path.join(rtl, "gemv_pkg.sv"), folder)
        files = [os.path.join(folder, UNIT) if os.path.normpath(path) == os.path.join(rtl, UNIT) else path
                 for path in sources]
        with open(os.path.join(folder, "bench.f"), "w") as handle:
            handle.write("\n".join(files) + "\n")
        return folder

    def run_all(name, folder):
        """The unit bench's failure or the first run that fails, or None when all pass."""
        log = os.path.join(folder, "unit.log")
        with open(log, "w") as handle:
            try:
                status = subprocess.run(shlex.split(args.unit) + [f"REVISION_C_RTL={os.path.abspath(folder)}"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                return "the unit bench hangs"
        if status != 0:
            lines = [line.strip() for line in open(log, errors="replace") if "FAIL" in line or "ERROR" in line]
            return f"unit bench: {lines[0] if lines else 'exit ' + str(status)}"
        for index, plusargs in enumerate(args.run):
            log = os.path.join(folder, f"run{index}.log")
            command = shlex.split(args.sim) + ["-f", os.path.join(folder, "bench.f")] + args.models.split() + \
                ["--top", design["bench"]["top"], "--seed", "1"] + plusargs.split() + [f"+period_ns={period}"]
            with open(log, "w") as handle:
                try:
                    subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
                except subprocess.TimeoutExpired:
                    return f"{plusargs} hangs"
            lines = [line.rstrip("\n") for line in open(log, errors="replace") if line.strip()]
            passed = any(line == "BENCH PASS" for line in lines) and not any(line == "BENCH FAIL" for line in lines)
            if not passed:
                errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))]
                return f"{plusargs}: {errors[0] if errors else 'no pass line'}"
        return None

    print(f"mutants: {len(mutants)} mutants of {UNIT}, runs {', '.join(args.run)}")
    clean = run_all("none", prepare("none", None, None))
    if clean:
        sys.exit(f"mutants: FAIL without a mutant, {clean}")
    print("mutants: every run passes without a mutant")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, old, new in mutants:
            jobs[name] = pool.submit(run_all, name, prepare(name, old, new))
        survivors = []
        for name, old, new in mutants:
            failure = jobs[name].result()
            if failure:
                print(f"mutants: {name} caught, {failure}")
            else:
                print(f"mutants: {name} SURVIVED")
                survivors.append(name)
    if survivors:
        sys.exit(f"mutants: FAIL {len(survivors)} of {len(mutants)} survived: {', '.join(survivors)}")
    print(f"mutants: PASS all {len(mutants)} mutants caught")


if __name__ == "__main__":
    main()
