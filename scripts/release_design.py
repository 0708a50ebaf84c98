#!/usr/bin/env python3
"""Writes the design description of release 1.1 from design.json.

The RTL files come from the patched copy of rtl/, and the bench and model
take the rounded pileup rule. Usage: release_design.py RTL_DIR OUT.json
"""
import json
import os
import sys

rtl_dir, out = sys.argv[1], sys.argv[2]
with open("design.json") as file:
    design = json.load(file)

design["files"] = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
for name in design["files"]:
    if not os.path.exists(name):
        sys.exit(f"release_design.py: {name} is missing")
design["bench"]["defines"] = ["PILEUP_ROUNDING"]

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
