#!/usr/bin/env python3
"""Design description of an ECO's patched copy of the RTL and the bench."""
import json
import sys

frozen_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(frozen_path) as handle:
    design = json.load(handle)


# Sources in the copy
# The bench reads its vectors by their path in the project, which the patch
# does not touch, so data stays where it is.
def moved(paths):
    result = []
    for path in paths:
        if path.split("/")[0] not in ("rtl", "tb"):
            raise SystemExit(f"eco_design: {path} is neither RTL nor bench")
        result.append(f"{copy_dir}/{path}")
    return result


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
json.dump(design, sys.stdout, indent=2)
print()
