#!/usr/bin/env python3
"""Write revision B's design description: revision A's, with the RTL and bench files taken from the patched copy."""
import json
import sys

source, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def patched(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{copy_dir}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
