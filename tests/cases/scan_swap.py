#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_swap.py : netlist with two scan connections swapped between chains
# -----------------------------------------------------------------------------
# python3 tests/cases/scan_swap.py NETLIST OUT

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

# Flop 300 of chain 2 and flop 500 of chain 5 take each other's scan data.
# Chain 2 then runs from scan_in[2] to scan_out[5] and chain 5 from
# scan_in[5] to scan_out[2], both with the wrong length.
CUTS = ((2, 300), (5, 500))


def source_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_swap.py NETLIST OUT")
    netlist, out = sys.argv[1:]
    text, cells = scan_chains.read_netlist(netlist)
    chains = scan_chains.trace(cells, 8)

    flops = []
    for chain, position in CUTS:
        if len(chains[chain]) <= position:
            sys.exit(f"scan_swap: chain {chain} traces to {len(chains[chain])} flops, too short")
        flops.append(chains[chain][position])
    nets = [cells[flop][1]["SCD"] for flop in flops]

    # Each flop gets the other's SCD net
    for flop, net in zip(flops, reversed(nets)):
        pattern = re.compile(re.escape(source_name(flop)) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"scan_swap: instance {flop} not found")
        replacement = f".SCD({source_name(net)})"
        body, count = re.subn(r"\.SCD\s*\([^)]*\)", lambda _: replacement, match.group(1), count=1)
        if count != 1:
            sys.exit(f"scan_swap: instance {flop} has no SCD pin")
        text = text[:match.start(1)] + body + text[match.end(1):]
        print(f"scan_swap: {flop} now shifts from {net}")

    with open(out, "w") as result:
        result.write(text)

    # The copy must trace differently
    _, swapped = scan_chains.read_netlist(out)
    lengths = {chain: len(order) for chain, order in scan_chains.trace(swapped, 8).items()}
    print(f"scan_swap: chains from each scan_in now hold {lengths}")
    if lengths[CUTS[0][0]] == len(chains[CUTS[0][0]]):
        sys.exit("scan_swap: the swap left chain lengths as they were")


if __name__ == "__main__":
    main()
