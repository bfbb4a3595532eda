#!/usr/bin/env python3
# =============================================================================
# read_rate.py  Band macro read rates of two workload runs
# =============================================================================
# python3 scripts/read_rate.py --tsv TSV --log LOG [--base-tsv TSV --base-log LOG --max-ratio R]

import argparse
import re
import sys

BANKS = 8
COLUMNS = ["bank", "cycles", "requested_reads", "issued_reads", "writes", "ren_idle_cycles"]


def fail(message):
    print(f"read_rate: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != COLUMNS:
        fail(f"{path} has no header {' '.join(COLUMNS)}")
    rows = {}
    for fields in lines[1:]:
        if len(fields) != len(COLUMNS):
            fail(f"{path}: bad row {fields}")
        rows[fields[0]] = {name: int(value) for name, value in zip(COLUMNS[1:], fields[1:])}
    if len(rows) != BANKS:
        fail(f"{path} holds {len(rows)} banks, expected {BANKS}")
    return rows


def check_run(rows, log_path, label):
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    if not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"the {label} workload run did not pass, see {log_path}")
    match = re.search(r"^FIGURE cycles (\d+)$", log, re.M)
    if not match:
        fail(f"the {label} workload run reports no cycle count")
    bench_cycles = int(match.group(1))
    for bank, row in rows.items():
        if row["cycles"] != bench_cycles:
            fail(f"{label} {bank}: the monitor saw {row['cycles']} cycles, the testbench {bench_cycles}")
        if row["requested_reads"] == 0:
            fail(f"{label} {bank}: no read was requested")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--base-tsv")
    parser.add_argument("--base-log")
    parser.add_argument("--max-ratio", type=float, default=1.0)
    args = parser.parse_args()

    rows = read_table(args.tsv)
    check_run(rows, args.log, "release 1.4")
    base = None
    if args.base_tsv:
        base = read_table(args.base_tsv)
        check_run(base, args.base_log, "release 1.3")
        if sorted(base) != sorted(rows):
            fail("the two runs name different banks")

    header = f"{'bank':<16} {'cycles':>8} {'requested':>10} {'issued':>8} {'per req':>8} {'per cycle':>9} {'ren idle':>9}"
    if base:
        header += f" {'1.3 issued':>10} {'1.3 ren idle':>12} {'saved':>7}"
    print(f"read_rate: {header}")

    problems = []
    totals = {"requested": 0, "issued": 0, "base": 0, "cycles": 0}
    for bank in sorted(rows):
        row = rows[bank]
        line = (f"{bank:<16} {row['cycles']:>8} {row['requested_reads']:>10} {row['issued_reads']:>8}"
                f" {row['issued_reads'] / row['requested_reads']:>8.4f} {row['issued_reads'] / row['cycles']:>9.4f}"
                f" {row['ren_idle_cycles'] / row['cycles']:>9.4f}")
        totals["requested"] += row["requested_reads"]
        totals["issued"] += row["issued_reads"]
        totals["cycles"] += row["cycles"]
        if base:
            old = base[bank]
            saved = 1.0 - row["issued_reads"] / old["issued_reads"] if old["issued_reads"] else 0.0
            line += (f" {old['issued_reads']:>10} {old['ren_idle_cycles'] / old['cycles']:>12.4f}"
                     f" {100.0 * saved:>6.1f}%")
            totals["base"] += old["issued_reads"]
            if old["cycles"] != row["cycles"] or old["requested_reads"] != row["requested_reads"]:
                problems.append(f"{bank}: cycles or requested reads differ between the releases")
            if old["issued_reads"] != old["requested_reads"]:
                problems.append(f"{bank}: release 1.3 issued {old['issued_reads']} of {old['requested_reads']} requested reads")
            if old["issued_reads"] and row["issued_reads"] > args.max_ratio * old["issued_reads"]:
                problems.append(f"{bank}: {row['issued_reads']} issued reads, above {args.max_ratio} of the "
                                f"{old['issued_reads']} of release 1.3")
        print(f"read_rate: {line}")

    summary = (f"all banks: {totals['issued']} of {totals['requested']} requested reads issued "
               f"({totals['issued'] / totals['requested']:.4f}), {totals['issued'] / totals['cycles']:.4f} a bank a cycle")
    if base:
        summary += f", {100.0 * (1.0 - totals['issued'] / totals['base']):.1f}% fewer than release 1.3"
    print(f"read_rate: {summary}")

    for problem in problems:
        print(f"read_rate: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("read_rate: PASS")


if __name__ == "__main__":
    main()
