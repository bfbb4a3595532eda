#!/usr/bin/env python3
# =============================================================================
# patch_adds_only.py  Unified diff checked to add lines only
# =============================================================================
# python3 scripts/patch_adds_only.py PATCH
#   passes when every hunk of PATCH holds context and added lines alone and
#   its line counts match its header

import re
import sys

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def fail(path, message):
    print(f"check patch_adds_only FAIL  {path}: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    sys.exit("usage: patch_adds_only.py PATCH")
path = sys.argv[1]
try:
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
except (OSError, UnicodeDecodeError) as error:
    fail(path, f"cannot read it ({error})")
if lines and lines[-1] == "":
    lines.pop()

files = 0
hunks = 0
added = 0
old_left = 0
new_left = 0
header_old = False

# Hunk bodies are consumed by their counts, so a removed line that begins
# with "---" is still seen as a removal and never taken for a file header.
for number, line in enumerate(lines, 1):
    if old_left or new_left:
        if line.startswith("+"):
            new_left -= 1
            added += 1
        elif line.startswith("-"):
            fail(path, f"line {number} removes or changes a line: {line[:60]}")
        elif line.startswith(" ") or line == "":
            old_left -= 1
            new_left -= 1
        elif line.startswith("\\"):
            continue
        else:
            fail(path, f"line {number} ends a hunk early, {old_left} old and {new_left} new lines short")
        if old_left < 0 or new_left < 0:
            fail(path, f"line {number} runs past the counts of its hunk header")
        continue

    if line.startswith("\\"):
        continue
    if line.startswith("--- "):
        header_old = True
        continue
    if line.startswith("+++ "):
        if not header_old:
            fail(path, f"line {number} has a +++ header without a --- header")
        header_old = False
        files += 1
        continue
    match = HUNK.match(line)
    if match:
        if files == 0 or header_old:
            fail(path, f"line {number} has a hunk before its file headers")
        old_left = 1 if match.group(2) is None else int(match.group(2))
        new_left = 1 if match.group(4) is None else int(match.group(4))
        hunks += 1
        continue
    if line.startswith(("+", "-", " ")) and files:
        fail(path, f"line {number} is outside every hunk: {line[:60]}")

if old_left or new_left:
    fail(path, f"the file ends inside a hunk, {old_left} old and {new_left} new lines short")
if hunks == 0:
    fail(path, "no hunk found")
print(f"check patch_adds_only PASS  {path}: {files} files, {hunks} hunks, {added} lines added, none removed or changed")
