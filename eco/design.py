#!/usr/bin/env python3
# ECO design file
import json
import sys

patched, source, output = sys.argv[1:4]
design = json.load(open(patched))

# Point every file of the design and its bench at the patched copy
def moved(path):
    return f"{source}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design.get("bench")
if bench:
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]

with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco: wrote {output} from {patched} with the sources in {source}")
