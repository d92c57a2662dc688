"""Design description of a patched source copy, with its paths from the project's root."""

import json
import os
import sys

source_root, output = sys.argv[1:3]
with open(os.path.join(source_root, "design.json")) as handle:
    design = json.load(handle)


def local(path):
    return os.path.join(source_root, path)


# Point the sources, the bench and the model at the copy
design["files"] = [local(path) for path in design["files"]]
design["inc"] = [local(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [local(path) for path in bench["files"]]
bench["inc"] = [local(path) for path in bench["inc"]]
bench["data"] = [local(path) for path in bench["data"]]
design["model"] = local(design["model"])

# Let the bench read the copy's cases
cases = local("tests/cases")
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"ECO design {output}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")
