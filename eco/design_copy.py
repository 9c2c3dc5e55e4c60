import json
import sys

folder = sys.argv[1].rstrip("/")
path = folder + "/design.json"

with open(path) as handle:
    design = json.load(handle)


def moved(names):
    return [folder + "/" + name for name in names]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = folder + "/" + design["spec"]
design["model"] = folder + "/" + design["model"]
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
# The bench reads the cases that the patched generator wrote beside it.
bench["plusargs"] = [arguments + " +cases=" + folder + "/tests/cases/" for arguments in bench["plusargs"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
