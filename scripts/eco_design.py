"""Write the ECO layout's design description.

The ECO layout is judged against a patched copy of the RTL (eco/rtl.patch, applied
by 'make eco-rtl'). This script reads design.json and writes the same description
with every RTL file taken from the copy's folder. Usage:

    python3 scripts/eco_design.py design.json build/eco > build/eco/design.json

It fails if a listed RTL file is missing from the copy.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_DIR")
    source, copy_dir = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"eco_design.py: {name} is not under rtl/")
        moved = os.path.join(copy_dir, name)
        if not os.path.isfile(moved):
            sys.exit(f"eco_design.py: {moved} is missing")
        files.append(moved)
    design["files"] = files
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
