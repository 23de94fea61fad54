"""Writes the design's description with its RTL, model and bench files taken from a patched copy."""

import json
import sys

description = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")
moved = ("rtl/", "model/", "tb/")


def relocate(path):
    return f"{copy}/{path}" if path.startswith(moved) else path


description["files"] = [relocate(path) for path in description["files"]]
description["bench"]["files"] = [relocate(path) for path in description["bench"]["files"]]
description["model"] = relocate(description["model"])
json.dump(description, sys.stdout, indent=1)
print()
