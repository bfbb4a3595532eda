#!/usr/bin/env python3
# =============================================================================
# def_splice.py  Routes of some nets from one DEF into another
# =============================================================================
# python def_splice.py INTO FROM NETS OUT
#
# INTO is the placed DEF of an ECO, FROM the DEF of the session that
# routed some of its nets again (flow/eco_route.tcl), NETS the names of
# those nets: the touched ones, with or without a wire in INTO, and those
# that were in the way of new cells. OUT is INTO with the entries of those nets in
# its NETS section taken from FROM; every other line of INTO stays as it
# is. It fails unless each named net is in both files with the same pins,
# has a route in FROM, and uses only vias that INTO defines or the
# technology has (no VIAS entry of FROM may be new), and unless every
# other net of INTO keeps its entry.

import re
import sys


def fail(message):
    print(f"def_splice: FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    """First and last line index of a DEF section"""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        fail(f"{path} has no {name} section")
    return start, end


def entries(lines, start, end, path):
    """Net name -> (first, last) line index of its entry"""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            fail(f"{path}:{index + 1}: unread line in the NETS section: {line[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}:{first + 1}: entry of {match.group(1)} does not end")
        found[match.group(1)] = (first, index)
        index += 1
    return found


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed(lines, span):
    return any("+ ROUTED" in line for line in lines[span[0]:span[1] + 1])


def via_names(lines, start, end):
    return {match.group(1) for line in lines[start + 1:end]
            for match in [re.match(r"^\s*- (\S+)", line)] if match}


if len(sys.argv) != 5:
    sys.exit("usage: def_splice.py INTO FROM NETS OUT")
into_path, from_path, nets_path, out_path = sys.argv[1:]
into = read(into_path)
donor = read(from_path)
names = [name for name in read(nets_path) if name]
if not names:
    fail(f"{nets_path} names no net")
if len(set(names)) != len(names):
    fail(f"{nets_path} names a net twice")

into_nets = section(into, "NETS", into_path)
donor_nets = section(donor, "NETS", from_path)
into_entries = entries(into, *into_nets, into_path)
donor_entries = entries(donor, *donor_nets, from_path)

# DEF escapes the brackets of bus bits in names
def_names = [re.sub(r"([\[\]])", r"\\\1", name) if name not in into_entries else name for name in names]

into_vias = via_names(into, *section(into, "VIAS", into_path))
donor_vias = via_names(donor, *section(donor, "VIAS", from_path))
if donor_vias - into_vias:
    fail(f"{from_path} defines vias that {into_path} lacks: {sorted(donor_vias - into_vias)[:5]}")

replace = {}
moved = 0
for name in def_names:
    if name not in into_entries:
        fail(f"net {name} is not in {into_path}")
    if name not in donor_entries:
        fail(f"net {name} is not in {from_path}")
    if routed(into, into_entries[name]):
        moved += 1
    if not routed(donor, donor_entries[name]):
        fail(f"net {name} has no route in {from_path}")
    if pins(into, into_entries[name]) != pins(donor, donor_entries[name]):
        fail(f"net {name} has other pins in {from_path}")
    first, last = donor_entries[name]
    replace[into_entries[name][0]] = (into_entries[name][1], donor[first:last + 1])

out = []
index = 0
while index < len(into):
    if index in replace:
        last, lines = replace[index]
        out.extend(lines)
        index = last + 1
    else:
        out.append(into[index])
        index += 1

# Every other net keeps its entry, line for line
check = entries(out, *section(out, "NETS", out_path), out_path)
if set(check) != set(into_entries):
    fail("the spliced DEF has other nets than the placed one")
for name, span in into_entries.items():
    if name in replace or span[0] in replace:
        continue
    if into[span[0]:span[1] + 1] != out[check[name][0]:check[name][1] + 1]:
        fail(f"net {name} changed in the splice")

with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"def_splice: {len(replace)} nets routed from {from_path} ({moved} of them routed before), "
      f"{len(into_entries) - len(replace)} kept, in {out_path}")
