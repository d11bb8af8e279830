#!/usr/bin/env python3
"""Points a patched copy of design.json at the patched sources beside it."""
import json
import sys

path, folder = sys.argv[1], sys.argv[2]
with open(path) as source:
    design = json.load(source)


def moved(file):
    if file.startswith(("rtl/", "tb/")):
        return f"{folder}/{file}"
    return file


design["files"] = [moved(file) for file in design["files"]]
design["bench"]["files"] = [moved(file) for file in design["bench"]["files"]]
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
