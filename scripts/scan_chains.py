#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : chain lengths for the scan shift testbench
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_MASTER = re.compile(r"sg13g2_sdfrbpq_\d+$")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")
STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops, head (\S+), tail (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# =============================================================================
# Stitch log
# =============================================================================

def read_stitch_log(path):
    chains = {}
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.match(line.strip())
            if match:
                chain = int(match.group(1))
                chains[chain] = {
                    "clock": match.group(2),
                    "length": int(match.group(3)),
                    "head": plain(match.group(4)),
                    "tail": plain(match.group(5)),
                }
    return chains


# =============================================================================
# Netlist
# =============================================================================

def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
    return text, cells


def scan_flops(cells):
    return {name: pins for name, (master, pins) in cells.items() if SCAN_MASTER.match(master)}


# Each scan flop's predecessor on its chain: a scan_in port or another flop,
# found by walking back from SCD through buffers, inverters and delay
# cells.
def trace(cells, chain_count):
    driver = {}
    for name, (master, pins) in cells.items():
        if SCAN_MASTER.match(master):
            driver[pins.get("Q")] = ("flop", name)
        elif PASS_CELLS.match(master):
            driver[pins.get("X", pins.get("Y"))] = ("pass", pins.get("A"))
    successor = {}
    for name, pins in scan_flops(cells).items():
        net = pins.get("SCD")
        for _ in range(64):
            kind, source = driver.get(net, ("net", net))
            if kind != "pass":
                break
            net = source
        key = source if kind == "flop" else net
        successor.setdefault(key, []).append(name)
    chains = {}
    for chain in range(chain_count):
        order = []
        current = f"scan_in[{chain}]"
        while len(successor.get(current, [])) == 1 and len(order) <= len(cells):
            current = successor[current][0]
            order.append(current)
        chains[chain] = order
    return chains


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_stitch_log(args.log)
    if sorted(chains) != list(range(args.chains)):
        sys.exit(f"scan: the stitch log lists chains {sorted(chains)}, not 0 to {args.chains - 1}")
    _, cells = read_netlist(args.netlist)
    flops = scan_flops(cells)

    # The log must describe this netlist
    total = sum(chain["length"] for chain in chains.values())
    if total != len(flops):
        sys.exit(f"scan: the stitch log has {total} chain flops, the netlist {len(flops)} scan flops")
    for number, chain in sorted(chains.items()):
        for end in ("head", "tail"):
            if chain[end] not in flops:
                sys.exit(f"scan: {end} {chain[end]} of chain {number} is not a scan flop of the netlist")

    with open(args.out, "w") as out:
        for number, chain in sorted(chains.items()):
            out.write(f"+chain_length_{number}={chain['length']}\n")
            print(f"scan: chain {number} on {chain['clock']}, {chain['length']} flops")
    print(f"scan: {total} scan flops in {args.netlist}")


if __name__ == "__main__":
    main()
