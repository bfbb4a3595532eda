#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py : sign-off power by group of instances
# -----------------------------------------------------------------------------
"""Sum the sign-off's power of each instance (power/instances.tsv) into the
groups of the power budget: band macros, mesh macros, clock tree, logic and
spare cells.

    power_groups.py NAME=INSTANCES_TSV [NAME=INSTANCES_TSV ...] [--out TSV]
"""

import argparse
import csv
import re
import sys

GROUPS = ["band macros", "mesh macros", "clock tree", "logic", "spare cells"]

BAND_MACRO = re.compile(r"^u_bank_l[01]_r[01]_w[01]\.u_sram\.u_macro$")
MESH_MACRO = re.compile(r"^u_mesh\.u_sram_(even|odd)\.u_macro$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|trunk_)")
CLOCK_GATE = "sg13g2_slgcp_1"
SPARE_NAME = re.compile(r"^spare_g[0-9]+_")


def group_of(instance, cell):
    name = instance.replace("\\", "")
    if BAND_MACRO.match(name):
        return "band macros"
    if MESH_MACRO.match(name):
        return "mesh macros"
    if CLOCK_NAME.match(name) or cell == CLOCK_GATE:
        return "clock tree"
    if SPARE_NAME.match(name):
        return "spare cells"
    return "logic"


def read_groups(path):
    totals = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
        if missing:
            raise SystemExit(f"power_groups: {path} lacks the columns {', '.join(sorted(missing))}")
        for line, row in enumerate(rows, start=2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"power_groups: {path} line {line}: no number in total_w")
            group = group_of(row["instance"], row["cell"])
            totals[group] += power * 1e3
            counts[group] += 1
    if counts["band macros"] != 8 or counts["mesh macros"] != 2:
        raise SystemExit(f"power_groups: {path} has {counts['band macros']} band and "
                         f"{counts['mesh macros']} mesh macros, not 8 and 2")
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=power/instances.tsv")
    parser.add_argument("--out")
    args = parser.parse_args()

    table = []
    for run in args.runs:
        if "=" not in run:
            raise SystemExit(f"power_groups: {run} is not NAME=FILE")
        name, path = run.split("=", 1)
        totals, counts = read_groups(path)
        table.append((name, totals, counts))

    width = max(len(name) for name, _, _ in table)
    print(f"{'group':<14}" + "".join(f"  {name:>{max(width, 9)}}" for name, _, _ in table))
    for group in GROUPS + ["total"]:
        cells = []
        for _, totals, _ in table:
            value = sum(totals.values()) if group == "total" else totals[group]
            cells.append(f"  {value:>{max(width, 9)}.2f}")
        print(f"{group:<14}" + "".join(cells))

    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["group"] + [f"{name}_mw" for name, _, _ in table]
                            + [f"{name}_instances" for name, _, _ in table])
            for group in GROUPS:
                writer.writerow([group] + [f"{totals[group]:.3f}" for _, totals, _ in table]
                                + [counts[group] for _, _, counts in table])
    return 0


if __name__ == "__main__":
    sys.exit(main())
