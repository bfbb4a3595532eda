#!/usr/bin/env python3
# =============================================================================
# eco_paths_table.py  Before and after slack of the ECO's endpoints
# =============================================================================

import sys

folder = sys.argv[1]
runs = [run.split(":") for run in sys.argv[2:]]
table = {}
order = []
for mode, corner in runs:
    for release in ("1.0", "1.1"):
        path = f"{folder}/{release}_{mode}_{corner}.tsv"
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"eco_paths_table: unread line in {path}: {line!r}")
                name, setup, hold = fields
                if name not in table:
                    table[name] = {}
                    order.append(name)
                check = "setup" if corner == "slow" else "hold"
                table[name][(mode, corner, release)] = setup if check == "setup" else hold

print("Slack in ns at each endpoint that the ECO touched, release 1.0 then 1.1:")
print("setup at the slow corner, hold at the fast one.")
print()
header = f"{'endpoint':52s}"
for mode, corner in runs:
    label = f"{mode} {'setup' if corner == 'slow' else 'hold'}"
    header += f"  {label:>22s}"
print(header)
for name in order:
    row = f"{name:52s}"
    for mode, corner in runs:
        before = table[name].get((mode, corner, "1.0"), "-")
        after = table[name].get((mode, corner, "1.1"), "-")
        row += f"  {before:>10s} {after:>11s}"
    print(row)
