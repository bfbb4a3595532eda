#!/usr/bin/env python3
# =============================================================================
# eco_metal_splice.py  New branches put into a metal-only change's DEF
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"eco_metal_splice: FAIL {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def nets_section(lines, path):
    start = next((i for i, l in enumerate(lines) if re.match(r"^NETS \d+ ;", l)), None)
    end = next((i for i, l in enumerate(lines) if l.strip() == "END NETS"), None)
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: unread line in NETS")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = match.group(1).replace("\\", "")
        entries[name] = (first, index)
        order.append(name)
        index += 1
    return start, end, entries, order


def routing(lines, span):
    """The ROUTED part of an entry, one element a line"""
    text = " ".join(lines[span[0]:span[1] + 1]).rstrip().rstrip(";")
    at = text.find("+ ROUTED ")
    if at < 0:
        return []
    body = text[at + len("+ ROUTED "):]
    body = re.split(r"\s\+\s", body)[0]
    return [part.strip() for part in re.split(r"\bNEW\b", body) if part.strip()]


def vias(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r"^VIAS \d+ ;", line):
            inside = True
        elif line.strip() == "END VIAS":
            inside = False
        elif inside and line.strip().startswith("- "):
            names.add(line.split()[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("into", help="DEF of the change with new branches unrouted")
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("nets", help="routed nets: name, kind and the net a branch joins")
    parser.add_argument("tech_vias", help="via names of the technology, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    into = read(args.into)
    routed = read(args.routed)
    into_start, into_end, into_entries, into_order = nets_section(into, args.into)
    _, _, routed_entries, _ = nets_section(routed, args.routed)
    known = vias(into) | set(read(args.tech_vias))
    added = {}
    count = 0
    for line in read(args.nets):
        if not line.strip():
            continue
        words = line.split("\t")
        name, kind = words[0], words[1]
        if name not in routed_entries:
            fail(f"{name} is not in {args.routed}")
        elements = routing(routed, routed_entries[name])
        if not elements:
            fail(f"{name} has no route in {args.routed}")
        for element in elements:
            for token in element.split():
                if re.match(r"^[A-Za-z]\w*$", token) and token not in ("RECT",) and not re.match(
                        r"^(Metal\d|TopMetal\d)$", token) and token not in known:
                    fail(f"{name} uses via {token}, which {args.into} does not define")
        target = words[2] if kind == "branch" else name
        if target not in into_entries:
            fail(f"{target} is not in {args.into}")
        added.setdefault(target, []).extend(elements)
        count += len(elements)

    out = into[:into_start + 1]
    for name in into_order:
        first, last = into_entries[name]
        entry = into[first:last + 1]
        if name in added:
            entry[-1] = entry[-1].rstrip().rstrip(";").rstrip()
            elements = added[name]
            has_route = any("+ ROUTED" in line for line in entry)
            if not has_route:
                entry.append("      + ROUTED " + elements[0])
                elements = elements[1:]
            entry.extend("      NEW " + element for element in elements)
            entry[-1] += " ;"
        out.extend(entry)
    out.extend(into[into_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_metal_splice: {count} route elements put into {len(added)} nets, {args.out}")


if __name__ == "__main__":
    main()
