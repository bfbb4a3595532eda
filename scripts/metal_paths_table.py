#!/usr/bin/env python3
# =============================================================================
# metal_paths_table.py  Slack through the touched nets, before and after
# =============================================================================

import sys

folder = sys.argv[1]
runs = [run.split(":") for run in sys.argv[2:]]
table = {}
order = []
for mode, corner in runs:
    for release in ("1.2", "1.3"):
        path = f"{folder}/{release}_{mode}_{corner}.tsv"
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"metal_paths_table: unread line in {path}: {line!r}")
                name, setup, hold, endpoint = fields
                if name not in table:
                    table[name] = {}
                    order.append(name)
                table[name][(mode, corner, release)] = setup if corner == "slow" else hold
                if release == "1.3" and corner == "slow" and mode == runs[0][0]:
                    table[name]["endpoint"] = endpoint

print("Worst slack in ns of the paths through each net that the change touched,")
print("release 1.2 then 1.3: setup at the slow corner, hold at the fast one.")
print()
columns = [f"{mode} {corner} {'setup' if corner == 'slow' else 'hold'}" for mode, corner in runs]
print(f"{'net':36s}" + "".join(f"{c:>26s}" for c in columns))
worst = {}
for name in order:
    cells = []
    for mode, corner in runs:
        before = table[name].get((mode, corner, "1.2"), "absent")
        after = table[name].get((mode, corner, "1.3"), "absent")
        cells.append(f"{before:>12s} {after:>12s}")
        try:
            value = float(after)
            key = (mode, corner)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, name)
        except ValueError:
            pass
    print(f"{name:36s}" + "".join(f"{c:>26s}" for c in cells))
print()
for (mode, corner), (value, name) in sorted(worst.items()):
    print(f"worst {mode} {corner}: {value:.4f} ns through {name}")
if any(value < 0 for value, _ in worst.values()):
    print("metal_paths: a path through a touched net fails")
    sys.exit(1)
