#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# top.py : two-block trial top netlist from the block LEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCES = (("u_eye_left", "left"), ("u_eye_right", "right"))


def read_pins(lef_path, block):
    pins = []
    name = None
    direction = None
    use = "SIGNAL"
    in_macro = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", block]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[:2] == ["END", block]:
                break
            elif words[:1] == ["PIN"]:
                name, direction, use = words[1], None, "SIGNAL"
            elif name and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif name and words[:1] == ["USE"]:
                use = words[1]
            elif name and words == ["END", name]:
                if use not in ("POWER", "GROUND"):
                    pins.append((name, direction))
                name = None
    if not in_macro:
        sys.exit(f"top: no macro {block} in {lef_path}")
    return pins


def group_ports(pins):
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
        elif re.fullmatch(r"\w+", name):
            base, bit = name, None
        else:
            sys.exit(f"top: pin name {name} is not a plain name or bus bit")
        port = ports.setdefault(base, {"direction": direction, "bits": []})
        if port["direction"] != direction:
            sys.exit(f"top: bus {base} mixes directions")
        port["bits"].append(bit)
    return ports


def declaration(direction, bits):
    keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction)
    if keyword is None:
        sys.exit(f"top: pin direction {direction} is not handled")
    if bits == [None]:
        return keyword
    if None in bits or sorted(bits) != list(range(min(bits), max(bits) + 1)):
        sys.exit(f"top: bus bits {sorted(b for b in bits if b is not None)} are not contiguous")
    return f"{keyword} [{max(bits)}:{min(bits)}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", default="chip_trial")
    args = parser.parse_args()

    pins = read_pins(args.lef, args.block)
    if not pins:
        sys.exit(f"top: {args.block} has no signal pin")
    ports = group_ports(pins)

    lines = []
    names = [f"{prefix}_{base}" for _, prefix in INSTANCES for base in ports]
    lines.append(f"module {args.top} (")
    lines.append(",\n".join(f"    {name}" for name in names))
    lines.append(");")
    lines.append("")

    for _, prefix in INSTANCES:
        for base, port in ports.items():
            lines.append(f"    {declaration(port['direction'], port['bits'])} {prefix}_{base};")
    lines.append("")

    for instance, prefix in INSTANCES:
        connections = [f"        .{base}({prefix}_{base})" for base in ports]
        lines.append(f"    {args.block} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")
    lines.append("endmodule")

    with open(args.netlist, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")
    bits = len(pins)
    print(f"top: {args.top} with {len(INSTANCES)} x {args.block}, {bits} signal pins each, "
          f"{len(ports)} ports each, {len(INSTANCES) * bits} nets")


if __name__ == "__main__":
    main()
