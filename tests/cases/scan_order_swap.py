#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_order_swap.py : netlist with two flops of one chain swapped
# -----------------------------------------------------------------------------
# python3 tests/cases/scan_order_swap.py NETLIST OUT

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

# Flops 200 and 600 of chain 3 trade places in the shift path. Each takes
# the other's scan data, and the flops after them take each other's too,
# so the chain keeps its length, its ends and every other position.
CHAIN = 3
POSITIONS = (200, 600)


def source_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def set_scan_data(text, flop, net):
    pattern = re.compile(re.escape(source_name(flop)) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_order_swap: instance {flop} not found")
    replacement = f".SCD({source_name(net)})"
    body, count = re.subn(r"\.SCD\s*\([^)]*\)", lambda _: replacement, match.group(1), count=1)
    if count != 1:
        sys.exit(f"scan_order_swap: instance {flop} has no SCD pin")
    print(f"scan_order_swap: {flop} now shifts from {net}")
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_order_swap.py NETLIST OUT")
    netlist, out = sys.argv[1:]
    text, cells = scan_chains.read_netlist(netlist)
    order = scan_chains.trace(cells, 8)[CHAIN]
    first, second = POSITIONS
    if len(order) <= second + 1:
        sys.exit(f"scan_order_swap: chain {CHAIN} traces to {len(order)} flops, too short")

    # The scan data nets as they are, before any change
    flops = [order[first], order[second], order[first + 1], order[second + 1]]
    nets = {flop: cells[flop][1]["SCD"] for flop in flops}
    rewired = {
        order[first]: nets[order[second]],
        order[second]: nets[order[first]],
        order[first + 1]: nets[order[second + 1]],
        order[second + 1]: nets[order[first + 1]],
    }
    for flop, net in rewired.items():
        text = set_scan_data(text, flop, net)

    with open(out, "w") as result:
        result.write(text)

    # The copy must trace to the same chain with the two flops swapped
    expected = list(order)
    expected[first], expected[second] = order[second], order[first]
    _, swapped = scan_chains.read_netlist(out)
    traced = scan_chains.trace(swapped, 8)[CHAIN]
    if traced != expected:
        sys.exit(f"scan_order_swap: chain {CHAIN} of the copy does not trace as planned")
    print(f"scan_order_swap: chain {CHAIN} keeps {len(traced)} flops, positions {first} and {second} swapped")


if __name__ == "__main__":
    main()
