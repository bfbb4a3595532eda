#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# em_density_faults.py : unreadable inputs for the current density table
# -----------------------------------------------------------------------------

import csv
import itertools
import os
import sys

KEPT_ROWS = 2000
BAD_ROW = 1000


def copy_rows(source_path, target_path, change):
    with open(source_path, newline="") as source, open(target_path, "w", newline="") as target:
        reader = csv.reader(source)
        writer = csv.writer(target)
        header = next(reader)
        if "Current" not in header:
            sys.exit(f"em_density_faults: {source_path} has no Current column")
        column = header.index("Current")
        for number, row in enumerate(itertools.chain([header], itertools.islice(reader, KEPT_ROWS))):
            writer.writerow(change(number, row, column))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: em_density_faults.py FINAL_DEF CURRENT_CSV OUT_DIR")
    design, currents, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    # Current file without its Current column
    copy_rows(currents, os.path.join(out_dir, "no_current_column.csv"),
              lambda number, row, column: row[:column] + row[column + 1:])

    # One current that is not a number
    def spoil(number, row, column):
        if number == BAD_ROW:
            row = list(row)
            row[column] = "n/a"
        return row
    copy_rows(currents, os.path.join(out_dir, "unread_current.csv"), spoil)

    # DEF without its SPECIALNETS section
    dropped = 0
    with open(design) as source, open(os.path.join(out_dir, "no_specialnets.def"), "w") as target:
        inside = False
        for line in source:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                inside = True
            if not inside:
                target.write(line)
            else:
                dropped += 1
            if words[:2] == ["END", "SPECIALNETS"]:
                inside = False
    if dropped == 0:
        sys.exit(f"em_density_faults: {design} has no SPECIALNETS section to remove")


if __name__ == "__main__":
    main()
