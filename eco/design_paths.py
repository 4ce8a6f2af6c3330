"""Write a copy of a design description whose file names are seen from the project's root."""

import json
import sys

source, prefix, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
