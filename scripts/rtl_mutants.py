#!/usr/bin/env python3
"""Mutants of a patched copy of the RTL against a unit bench and bench runs."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

TIMEOUT = 600
PROGRESS = re.compile(r"^\[\d+\] ")


def unescape(text):
    return text.replace("\\n", "\n").replace("\\t", "\t")


# A line is NAME, FILE[,FILE], OLD and NEW, tab-separated, and the file may be left out where --file names it.
# An equivalent mutant adds its argument as a fifth field. Lines of the same name make one mutant.
def read_mutants(path, default_file, with_argument=False):
    mutants = {}
    sizes = (5,) if with_argument else (3, 4)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in sizes:
                sys.exit(f"mutants: FAIL {path}:{number} has {len(fields)} fields, not {' or '.join(map(str, sizes))}")
            if len(fields) == 3:
                if not default_file:
                    sys.exit(f"mutants: FAIL {path}:{number} names no file and --file is not given")
                fields.insert(1, default_file)
            name, files, old, new = fields[:4]
            if old == new:
                sys.exit(f"mutants: FAIL {path}:{number} replaces a text by itself")
            mutant = mutants.setdefault(name, {"edits": [], "argument": None})
            mutant["edits"] += [(file, unescape(old), unescape(new)) for file in files.split(",")]
            if with_argument:
                mutant["argument"] = mutant["argument"] or fields[4]
    if not mutants:
        sys.exit(f"mutants: FAIL {path} holds no mutants")
    return mutants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the patched copy of the RTL")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--file", help="the file of mutant lines that name none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--models", default="")
    parser.add_argument("--bench", action="append", default=[], help="LABEL=design description")
    parser.add_argument("--run", action="append", default=[], help="LABEL and the plusargs of a run")
    parser.add_argument("--extra", action="append", default=[], help="LABEL=files added to that bench's runs")
    parser.add_argument("--top", action="append", default=[], help="LABEL=top module in place of the bench's")
    parser.add_argument("--checks", help="prefix of the bound checks' PASS and FAIL lines")
    parser.add_argument("--unit", help="the unit bench's command, {rtl} standing for the mutant's copy")
    parser.add_argument("--equivalent", help="mutants that must survive, with their arguments")
    parser.add_argument("--all", action="store_true", help="run every test on every mutant")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # benches and runs
    rtl = os.path.realpath(args.rtl)
    if not os.path.isdir(rtl):
        sys.exit(f"mutants: FAIL no RTL folder {args.rtl}")
    benches = {}
    for item in args.bench:
        label, path = item.split("=", 1)
        design = json.load(open(path))
        benches[label] = {
            "top": design["bench"]["top"],
            "period": design["clocks"][0]["period_ns"],
            "sources": list(dict.fromkeys(design["files"] + design["bench"]["files"])),
            "extra": [],
        }
    for item in args.extra:
        label, files = item.split("=", 1)
        if label not in benches:
            sys.exit(f"mutants: FAIL --extra {item} names no bench")
        benches[label]["extra"] += files.split()
    for item in args.top:
        label, top = item.split("=", 1)
        if label not in benches:
            sys.exit(f"mutants: FAIL --top {item} names no bench")
        benches[label]["top"] = top
    runs = []
    for item in args.run:
        label, plusargs = item.split(None, 1)
        if label not in benches:
            sys.exit(f"mutants: FAIL run {item} names no bench")
        runs.append((label, plusargs))
    if not runs and not args.unit:
        sys.exit("mutants: FAIL no unit bench and no runs")

    mutants = read_mutants(args.mutants, args.file)
    equivalent = read_mutants(args.equivalent, args.file, with_argument=True) if args.equivalent else {}
    for name in set(mutants) & set(equivalent):
        sys.exit(f"mutants: FAIL {name} is listed both as a mutant and as equivalent")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # Copy the RTL with the mutant's edits, and write each bench's file list on the copy.
    def prepare(name, edits):
        folder = os.path.join(args.work, name)
        shutil.copytree(rtl, os.path.join(folder, "rtl"))
        for file, old, new in edits:
            path = os.path.join(folder, "rtl", file)
            if not os.path.isfile(path):
                sys.exit(f"mutants: FAIL {name}: the copy has no {file}")
            text = open(path).read()
            if text.count(old) != 1:
                sys.exit(f"mutants: FAIL {name}: {file} holds its text {text.count(old)} times, not once")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new))
        for label, bench in benches.items():
            sources = []
            for source in bench["sources"]:
                real = os.path.realpath(source)
                if os.path.dirname(real) == rtl:
                    source = os.path.join(folder, "rtl", os.path.basename(real))
                sources.append(source)
            with open(os.path.join(folder, f"{label}.f"), "w") as handle:
                handle.write("\n".join(sources + bench["extra"]) + "\n")
        return folder

    def read_log(log):
        return [line.rstrip("\n") for line in open(log, errors="replace") if line.strip()]

    # A test that never printed its progress did not start, so the mutant did not build and catches nothing.
    def not_started(lines):
        return not any(PROGRESS.match(line) for line in lines)

    def run_command(command, log):
        with open(log, "w") as handle:
            try:
                return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                return None

    # the unit bench's verdict: None, a failure, or a test that did not start
    def run_unit(folder):
        log = os.path.join(folder, "unit.log")
        command = shlex.split(args.unit.replace("{rtl}", os.path.join(folder, "rtl")))
        status = run_command(command, log)
        lines = read_log(log)
        if not_started(lines):
            return "did not start", None
        if status is None:
            return None, f"hangs after {TIMEOUT} s"
        if status != 0:
            failed = [line for line in lines if "FAIL" in line or "ERROR" in line]
            return None, failed[0] if failed else f"exit {status}"
        return None, None

    # the bench's verdict and the bound checks' verdict of one run
    def run_bench(folder, index, label, plusargs):
        bench = benches[label]
        log = os.path.join(folder, f"run{index}.log")
        command = shlex.split(args.sim) + ["-f", os.path.join(folder, f"{label}.f")] + args.models.split() + \
            ["--top", bench["top"], "--seed", "1"] + plusargs.split() + [f"+period_ns={bench['period']}"]
        status = run_command(command, log)
        lines = read_log(log)
        if not_started(lines):
            return "did not start", None, None
        if status is None:
            hang = f"hangs after {TIMEOUT} s"
            return None, hang, hang if args.checks else None
        bench_failure = None
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))]
            bench_failure = errors[0] if errors else "no pass line"
        checks_failure = None
        if args.checks:
            failed = [line for line in lines if line.startswith(f"{args.checks}: FAIL")]
            if failed:
                checks_failure = f"{len(failed)} failed, first {failed[0]}"
            elif not any(line.startswith(f"{args.checks}: PASS") for line in lines):
                checks_failure = "no check reported"
        return None, bench_failure, checks_failure

    # Each test's failure, or None where it passes; unless every test is asked for, up to the first failure.
    def run_all(folder, every):
        results = []
        broken = []
        if args.unit:
            problem, failure = run_unit(folder)
            if problem:
                broken.append(f"unit bench {problem}")
            results.append(("unit bench", failure))
            if failure and not every:
                return results, broken
        for index, (label, plusargs) in enumerate(runs):
            problem, bench_failure, checks_failure = run_bench(folder, index, label, plusargs)
            if problem:
                broken.append(f"{label} {plusargs} {problem}")
            results.append((f"{label} {plusargs}", bench_failure))
            if args.checks:
                results.append((f"{args.checks} in {label} {plusargs}", checks_failure))
            if (bench_failure or checks_failure) and not every:
                return results, broken
        return results, broken

    # without a mutant
    print(f"mutants: {len(mutants)} mutants and {len(equivalent)} equivalent ones of {rtl}, "
          f"{'the unit bench and ' if args.unit else ''}{len(runs)} runs")
    clean, broken = run_all(prepare("none", []), True)
    if broken:
        sys.exit(f"mutants: FAIL without a mutant, {broken[0]}")
    for test, failure in clean:
        if failure:
            sys.exit(f"mutants: FAIL without a mutant, {test}: {failure}")
    print(f"mutants: all {len(clean)} tests pass without a mutant: {', '.join(test for test, _ in clean)}")

    # each mutant, as its tests end
    table = {}
    failures = []
    listed = {**mutants, **equivalent}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(run_all, prepare(name, mutant["edits"]), args.all): name for name, mutant in listed.items()}
        for job in concurrent.futures.as_completed(jobs):
            name = jobs[job]
            argument = listed[name]["argument"]
            results, broken = job.result()
            table[name] = results
            catchers = [test for test, failure in results if failure]
            done = f"[{len(table)}/{len(listed)}]"
            if broken:
                print(f"mutants: {done} {name} BROKEN, {broken[0]}")
                failures.append(name)
            elif argument is not None:
                if catchers:
                    print(f"mutants: {done} {name} caught by {', '.join(catchers)}, though listed as equivalent")
                    failures.append(name)
                else:
                    print(f"mutants: {done} {name} survived, equivalent: {argument}")
            elif catchers:
                first = next(failure for _, failure in results if failure)
                print(f"mutants: {done} {name} caught by {', '.join(catchers)}; first: {first}")
            else:
                print(f"mutants: {done} {name} SURVIVED")
                failures.append(name)

    # one row a mutant, one column a test
    tests = [test for test, _ in clean]
    with open(os.path.join(args.work, "results.tsv"), "w") as handle:
        handle.write("\t".join(["mutant"] + tests) + "\n")
        for name in listed:
            verdicts = dict(table[name])
            handle.write("\t".join([name] + ["-" if test not in verdicts else "caught" if verdicts[test] else "pass"
                                             for test in tests]) + "\n")
    print(f"mutants: table of tests in {os.path.join(args.work, 'results.tsv')}")

    if failures:
        sys.exit(f"mutants: FAIL {len(failures)} of {len(listed)} not as listed: {', '.join(sorted(failures))}")
    print(f"mutants: PASS all {len(mutants)} mutants caught"
          + (f", {len(equivalent)} equivalent ones survived" if equivalent else ""))


if __name__ == "__main__":
    main()
