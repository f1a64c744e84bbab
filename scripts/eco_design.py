"""Writes the design file of an ECO: the design's own, with its RTL and bench read from the patched copy."""
import json
import os
import sys

design_file, copy, out = sys.argv[1:4]
design = json.load(open(design_file))


def patched(path):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"eco_design: {path} has no copy in {copy}")
    return moved


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
