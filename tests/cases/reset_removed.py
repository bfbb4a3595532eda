#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_removed.py : RTL copy with the reset of cfg_enable removed
# -----------------------------------------------------------------------------
# python3 tests/cases/reset_removed.py DESIGN_JSON OUT_DIR, writes OUT_DIR/files.txt

import json
import os
import sys

TARGET_FILE = "rtl/rpu_config.sv"
RESET_LINE = "cfg_enable       <= 1'b0;"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_removed.py DESIGN_JSON OUT_DIR")
    design, out_dir = sys.argv[1:]
    with open(design) as handle:
        files = json.load(handle)["files"]
    if TARGET_FILE not in files:
        sys.exit(f"reset_removed: {TARGET_FILE} is not a design file")

    os.makedirs(out_dir, exist_ok=True)
    copies = []
    for path in files:
        with open(path) as source:
            text = source.read()

        # The active enable keeps its value through reset
        if path == TARGET_FILE:
            if text.count(RESET_LINE) != 1:
                sys.exit(f"reset_removed: '{RESET_LINE}' occurs {text.count(RESET_LINE)} times in {path}")
            text = text.replace(RESET_LINE, "// reset removed for the fault case")
            print(f"reset_removed: {path} without '{RESET_LINE}'")

        copy = os.path.join(out_dir, os.path.basename(path))
        with open(copy, "w") as target:
            target.write(text)
        copies.append(copy)

    with open(os.path.join(out_dir, "files.txt"), "w") as listing:
        listing.write("\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
