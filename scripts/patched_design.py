#!/usr/bin/env python3
"""Design description of a patched copy of the RTL, for the power ECO's sign-off."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"patched_design: {name} is not under rtl/")
    files.append(os.path.join(args.rtl, name[len("rtl/"):]))

# Files that the patch adds go in ahead of the top, after the packages and units it needs
added = sorted(set(os.listdir(args.rtl)) - {os.path.basename(name) for name in design["files"]})
added = [os.path.join(args.rtl, name) for name in added if name.endswith(".sv")]
top_index = len(files) - 1
files[top_index:top_index] = added

for name in files:
    if not os.path.isfile(name):
        sys.exit(f"patched_design: {name} is missing")

design["files"] = files
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"patched_design: {len(files)} files, {len(added)} added by the patch")
