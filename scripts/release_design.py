#!/usr/bin/env python3
"""Writes the design description of a later release from design.json.

The RTL files come from the patched copy of rtl/, and the bench and model
take the release's rules, by default the rounded pileup of release 1.1.
Usage: release_design.py RTL_DIR OUT.json [DEFINE ...]
"""
import json
import os
import sys

rtl_dir, out = sys.argv[1], sys.argv[2]
defines = sys.argv[3:] or ["PILEUP_ROUNDING"]
with open("design.json") as file:
    design = json.load(file)

design["files"] = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
for name in design["files"]:
    if not os.path.exists(name):
        sys.exit(f"release_design.py: {name} is missing")
design["bench"]["defines"] = defines

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
