#!/usr/bin/env python3
# =============================================================================
# handoff_compare.py  Files of two hand-off sets compared by checksum
# =============================================================================
# python3 scripts/handoff_compare.py MANIFEST_A MANIFEST_B SAME..., failing
# unless every file named in SAME has the same SHA-256 in both manifests

import sys


def read_manifest(path):
    sums = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"handoff_compare: FAIL cannot read {path}: {error.strerror}")
    with handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if "file" not in header or "sha256" not in header:
                    sys.exit(f"handoff_compare: FAIL {path} has no file and sha256 columns")
                continue
            if len(fields) != len(header):
                sys.exit(f"handoff_compare: FAIL unread line in {path}: {line.strip()!r}")
            row = dict(zip(header, fields))
            sums[row["file"]] = row["sha256"]
    if not sums:
        sys.exit(f"handoff_compare: FAIL {path} lists no file")
    return sums


if len(sys.argv) < 4:
    sys.exit("usage: handoff_compare.py MANIFEST_A MANIFEST_B SAME...")
first = read_manifest(sys.argv[1])
second = read_manifest(sys.argv[2])
required = sys.argv[3:]

print(f"Files of {sys.argv[1]} and {sys.argv[2]} by SHA-256:")
failed = 0
for name in sorted(set(first) | set(second)):
    a = first.get(name, "absent")
    b = second.get(name, "absent")
    verdict = "same" if a == b else "differs"
    mark = ""
    if name in required:
        mark = "  required same: " + ("PASS" if a == b else "FAIL")
        failed += a != b
    print(f"{name:42s} {verdict:8s} {a[:16]} {b[:16]}{mark}")
for name in required:
    if name not in first or name not in second:
        print(f"{name:42s} missing from a manifest  FAIL")
        failed += 1
print(f"check handoff_same {'FAIL' if failed else 'PASS'}  {len(required) - failed} of {len(required)} required files the same")
sys.exit(1 if failed else 0)
