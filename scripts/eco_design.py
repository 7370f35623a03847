#!/usr/bin/env python3
"""Write the design description of a patched copy of the RTL.

The copy lists the same sources as the given description, taken from the
patched folder (in the bench's files too), and gives every bench run more
plusargs (the interface revision that the model is to follow). A grade of the
design also sets its own clock period and target, its flow settings and
constraints, and may take a run out of the bench or add one. All else stays
as it is.
"""

import argparse
import json
import os


def patched_path(path, rtl):
    """The patched copy of a file of rtl/."""
    patched = os.path.join(rtl, path[len("rtl/"):])
    if not os.path.exists(patched):
        raise SystemExit(f"eco: the patched copy lacks {patched}")
    return os.path.relpath(patched)


def copied_path(path, source, rtl):
    """The file of a patched copy that stands for a file of an earlier copy."""
    relative = os.path.relpath(path, source)
    if relative.startswith(".."):
        return path
    patched = os.path.join(rtl, relative)
    if not os.path.exists(patched):
        raise SystemExit(f"eco: the patched copy lacks {patched}")
    return os.path.relpath(patched)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--period", type=float, help="clock period and target in ns")
    parser.add_argument("--flow-config", help="the flow settings of the grade")
    parser.add_argument("--flow-sdc", help="the functional constraints of the grade")
    parser.add_argument("--drop-run", action="append", default=[], help="a bench run to leave out, as given")
    parser.add_argument("--add-run", action="append", default=[], help="a bench run to add, before the plusargs")
    parser.add_argument("--from-copy", help="the patched copy that the description reads, which --rtl replaces")
    parser.add_argument("--revision", help="the interface revision of every bench run, in place of the one given")
    parser.add_argument("--extend-run", action="append", default=[],
                        help="RUN:NEW, a bench run without its revision that becomes NEW")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    design = json.load(open(args.design))
    if args.from_copy:
        source = os.path.normpath(args.from_copy)
        design["files"] = [copied_path(path, source, args.rtl) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [copied_path(path, source, args.rtl) for path in bench["files"]]
        extensions = dict(extension.split(":", 1) for extension in args.extend_run)
        runs = []
        for run in bench["plusargs"]:
            given = " ".join(word for word in run.split() if not word.startswith("+revision="))
            given = extensions.pop(given, given)
            runs.append(" ".join([given] + ([f"+revision={args.revision}"] if args.revision else [])))
        if extensions:
            raise SystemExit(f"eco: the bench has no run {', '.join(extensions)}")
        bench["plusargs"] = runs
        with open(args.output, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        return
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise SystemExit(f"eco: {path} is not in rtl/")
        files.append(patched_path(path, args.rtl))
    design["files"] = files
    bench = design["bench"]
    bench["files"] = [patched_path(path, args.rtl) if path.startswith("rtl/") else path for path in bench["files"]]
    if args.period is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]
    runs = list(bench["plusargs"])
    for run in args.drop_run:
        if run not in runs:
            raise SystemExit(f"eco: the bench has no run {run}")
        runs.remove(run)
    runs += args.add_run
    bench["plusargs"] = [" ".join([run] + args.plusarg) for run in runs]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
