#!/usr/bin/env python3
# Design file of a patched copy
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design file of the frozen revision")
parser.add_argument("--copy", required=True, help="folder that holds the patched copy of the sources")
parser.add_argument("--folders", nargs="+", default=["rtl"], help="source folders taken from the copy")
parser.add_argument("--plusarg", action="append", default=[], help="added to every testbench run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if any(path == folder or path.startswith(folder + "/") for folder in args.folders):
        return f"{args.copy}/{path}"
    return path


# Point every source under the copied folders at its patched copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design.get("bench")
if bench:
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench.get("plusargs", [])]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
moved_count = sum(path.startswith(args.copy) for path in design["files"])
print(f"patched_design: {args.out} takes {moved_count} of {len(design['files'])} sources from {args.copy}", file=sys.stderr)
