#!/usr/bin/env python3
"""Write the design description of a patched level: the released one with its RTL and bench files taken from the
patched copies under FOLDER.

usage: eco_design.py DESIGN.json FOLDER > PATCHED.json
"""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
folder = sys.argv[2].rstrip("/")
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
