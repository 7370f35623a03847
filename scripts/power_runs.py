#!/usr/bin/env python3
"""Engine power beyond the workload"""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

RUNS_DIR = Path(__file__).resolve().parent.parent / "power" / "runs"
PARTITIONS = 8
RELEASES = {"1.2": "r12", "1.3": "r13"}
SCENARIOS = {
    "outliers": "16 outliers a tile (r5_tile_cycles)",
    "mbist": "clean MBIST of 43 SRAMs (mbist)",
    "workload": "workload (workload)",
}
# The partition testbench's workload holds its idle inputs as the top does, so it has no run in the engine.
IN_ENGINE = ("outliers", "mbist")


class RunError(Exception):
    pass


def say(message):
    print(f"power-runs: {message}", flush=True)


def power_of(folder):
    """power_mw of a run whose power check passed"""
    report = folder / "report.json"
    if not report.is_file():
        raise RunError(f"no report in {folder}")
    try:
        power = json.loads(report.read_text())["checks"]["power"]
        status = power["status"]
        value = float(power["figures"]["power_mw"]["value"])
    except (ValueError, KeyError, TypeError) as error:
        raise RunError(f"{report} has no power check with power_mw ({error})") from None
    if status != "pass":
        raise RunError(f"{report}: the power check says {status}")
    return value


def signoff(root, arguments, log):
    with open(log, "w") as output:
        done = subprocess.run(arguments, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise RunError(f"{' '.join(map(str, arguments))} failed in {root}:\n{Path(log).read_text()[-2000:]}")


def run_one(name, config, root, out, options, defines=()):
    signoff(root, [options.signoff, "validate", str(config)], out / f"{name}.validate")
    folder = out / name
    say(f"{name}: signoff --only power in {root}")
    start = time.time()
    signoff(root, ["taskset", "-c", options.cpus, options.signoff, "run", str(config), "--only", "power",
                   "-j", str(options.jobs), *defines, "--out", str(folder)],
            out / f"{name}.out")
    value = power_of(folder)
    say(f"{name}: {value:.3f} mW in {time.time() - start:.0f} s, {folder}")
    return value


def engine_config(name, partition_mw, out):
    """The engine run's configuration with the partition's power of the same scenario"""
    config = out / f"{name}.toml"
    config.write_text(f'include = ["{RUNS_DIR / name}.toml"]\n\n'
                      f"[power.macro_mw]\ngemv_partition = {partition_mw:.4f}\n")
    return config


def run_all(roots, out, options, releases, scenarios):
    out.mkdir(parents=True, exist_ok=True)
    for release in releases:
        tag, root = RELEASES[release], roots[release]
        for scenario in scenarios:
            partition = f"{tag}_partition_{scenario}"
            engine = f"{tag}_engine_{scenario}"
            partition_mw = run_one(partition, RUNS_DIR / f"{partition}.toml", root, out, options)
            # The top's levels read the partition's report, which its own run of this scenario stands for.
            run_one(engine, engine_config(engine, partition_mw, out), root, out, options,
                    ["-D", f"partition_signoff={out / partition}"])
            if options.in_engine and scenario in IN_ENGINE:
                in_engine = f"{tag}_partition_in_engine_{scenario}"
                run_one(in_engine, RUNS_DIR / f"{in_engine}.toml", root, out, options,
                        ["-D", f"power_runs={RUNS_DIR}"])


def table(out, releases, scenarios, in_engine):
    print(f"{'scenario':36} {'release':>7} {'top own':>9} {'partition':>9} {'engine':>9}"
          + (f" {'in engine':>9} {'engine':>9}" if in_engine else ""))
    for scenario in scenarios:
        engines = []
        for release in releases:
            tag = RELEASES[release]
            partition = power_of(out / f"{tag}_partition_{scenario}")
            engine = power_of(out / f"{tag}_engine_{scenario}")
            own = engine - PARTITIONS * partition
            figures = [own, partition, engine]
            if in_engine and scenario in IN_ENGINE:
                placed = power_of(out / f"{tag}_partition_in_engine_{scenario}")
                figures += [placed, own + PARTITIONS * placed]
            columns = [f"{value:9.{3 if column % 2 else 2}f}" for column, value in enumerate(figures)]
            print(f"{SCENARIOS[scenario]:36} {release:>7} " + " ".join(columns))
            engines.append(figures)
        if len(engines) == 2:
            savings = [f"{before - after:9.2f}" if column in (2, 4) else " " * 9
                       for column, (before, after) in enumerate(zip(*engines))]
            shares = [f"{100 * (before - after) / before:.1f}%"
                      for column, (before, after) in enumerate(zip(*engines)) if column in (2, 4)]
            print(f"{'':36} {'saving':>7} " + " ".join(savings).rstrip() + f"   ({', '.join(shares)})")
    print(f"mW at the typical corner; engine = top own + {PARTITIONS} x partition; runs in {out}")
    if in_engine:
        print("in engine: u_part0 in the engine testbench's run and window, and the engine that it gives")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", action="append", default=[], metavar="RELEASE=DIR",
                        help="checkout whose build holds the release, for example 1.2=../r12")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--release", action="append", choices=list(RELEASES))
    parser.add_argument("--scenario", action="append", choices=list(SCENARIOS))
    parser.add_argument("--in-engine", action="store_true",
                        help="also measure the partition in the engine testbench's run")
    parser.add_argument("--table-only", action="store_true", help="print the table of runs already made")
    options = parser.parse_args()

    releases = options.release or list(RELEASES)
    scenarios = options.scenario or list(SCENARIOS)
    roots = dict(entry.split("=", 1) for entry in options.root)
    out = options.out.resolve()
    try:
        if not options.table_only:
            missing = [release for release in releases if release not in roots]
            if missing:
                raise RunError(f"no --root for release {', '.join(missing)}")
            run_all({release: Path(root).resolve() for release, root in roots.items()}, out, options, releases,
                    scenarios)
        table(out, releases, scenarios, options.in_engine)
    except RunError as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
