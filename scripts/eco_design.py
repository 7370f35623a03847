#!/usr/bin/env python3
"""Write the design description of a patched copy of the RTL.

The copy lists the same sources as the frozen design.json, taken from the
patched folder, and gives every bench run one more plusarg (the interface
revision that the model is to follow). All else stays as it is.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    design = json.load(open(args.design))
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise SystemExit(f"eco: {path} is not in rtl/")
        patched = os.path.join(args.rtl, path[len("rtl/"):])
        if not os.path.exists(patched):
            raise SystemExit(f"eco: the patched copy lacks {patched}")
        files.append(os.path.relpath(patched))
    design["files"] = files
    design["bench"]["plusargs"] = [" ".join([run] + args.plusarg) for run in design["bench"]["plusargs"]]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
