#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : chain order and lengths for the scan shift testbench
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_MASTER = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")
STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops, head (\S+), tail (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT_BIT = re.compile(r"(scan_in|scan_out)\[(\d+)\]$")
REPORT_LIMIT = 4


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
# Chain order file
# =============================================================================

# The SCANCHAINS section of a scan DEF. Every chain must run from a
# scan_in port to the scan_out port of the same bit through an ORDERED
# list, and shift from SCD to Q, because the testbench reads each Q.
def read_scan_def(path):
    with open(path) as scan_def:
        words = []
        for line in scan_def:
            words += re.sub(r"(^|\s)#.*", "", line).split()
    if "SCANCHAINS" not in words:
        sys.exit(f"scan: {path} has no SCANCHAINS section")
    start = words.index("SCANCHAINS")
    try:
        end = words.index("END", start)
        declared = int(words[start + 1])
    except (ValueError, IndexError):
        sys.exit(f"scan: {path} has an unreadable SCANCHAINS section")
    if words[start + 2] != ";" or words[end + 1:end + 2] != ["SCANCHAINS"]:
        sys.exit(f"scan: {path} has an unreadable SCANCHAINS section")

    statements = []
    for word in words[start + 3:end]:
        if word == "-":
            statements.append([])
        elif not statements:
            sys.exit(f"scan: {path}: '{word}' before the first chain")
        elif word != ";":
            statements[-1].append(word)
    if len(statements) != declared:
        sys.exit(f"scan: {path} declares {declared} chains and holds {len(statements)}")

    chains = {}
    for statement in statements:
        chain = read_chain(path, statement)
        number = chain.pop("number")
        if number in chains:
            sys.exit(f"scan: {path} holds chain {number} twice")
        chains[number] = chain
    return chains


def read_chain(path, words):
    name = words[0]
    clauses = []
    for word in words[1:]:
        if word == "+":
            clauses.append([])
        elif not clauses:
            sys.exit(f"scan: {path}: chain {name} has '{word}' outside a clause")
        else:
            clauses[-1].append(word)

    chain = {"name": name, "clock": None, "scan_in": None, "scan_out": None, "flops": None}
    common = {"IN": None, "OUT": None}
    for clause in clauses:
        keyword, rest = clause[0], clause[1:]
        if keyword == "PARTITION":
            chain["clock"] = rest[0]
        elif keyword == "COMMONSCANPINS":
            common.update(read_pins(path, name, rest))
        elif keyword in ("START", "STOP"):
            if len(rest) != 2 or rest[0] != "PIN":
                sys.exit(f"scan: {path}: chain {name} must {keyword.lower()} at a port")
            chain["scan_in" if keyword == "START" else "scan_out"] = rest[1]
        elif keyword == "ORDERED":
            if chain["flops"] is not None:
                sys.exit(f"scan: {path}: chain {name} has more than one ORDERED list")
            chain["flops"] = read_ordered(path, name, rest, common)
        else:
            sys.exit(f"scan: {path}: chain {name} has a {keyword} clause, which gives no shift order")

    for field in ("clock", "scan_in", "scan_out", "flops"):
        if not chain[field]:
            sys.exit(f"scan: {path}: chain {name} has no {field}")
    ports = [PORT_BIT.match(chain[end]) for end in ("scan_in", "scan_out")]
    if not all(ports) or ports[0].group(1) != "scan_in" or ports[1].group(1) != "scan_out" \
            or ports[0].group(2) != ports[1].group(2):
        sys.exit(f"scan: {path}: chain {name} runs from {chain['scan_in']} to {chain['scan_out']}")
    chain["number"] = int(ports[0].group(2))
    return chain


def read_pins(path, name, words):
    pins = {}
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            sys.exit(f"scan: {path}: chain {name} has an unreadable pin list")
        pins[words[index + 1]] = words[index + 2]
        index += 4
    return pins


def read_ordered(path, name, words, common):
    flops = []
    index = 0
    while index < len(words):
        flop = words[index]
        index += 1
        pins = dict(common)
        while index < len(words) and words[index] == "(":
            pins.update(read_pins(path, name, words[index:index + 4]))
            index += 4
        if pins.get("IN") != "SCD" or pins.get("OUT") != "Q":
            sys.exit(f"scan: {path}: {flop} of chain {name} does not shift from SCD to Q")
        flops.append(plain(flop))
    return flops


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
# Checks
# =============================================================================

def check_log(order, log):
    errors = []
    if sorted(order) != sorted(log):
        errors.append(f"the order file has chains {sorted(order)}, the stitch log {sorted(log)}")
    for number in sorted(set(order) & set(log)):
        flops, entry = order[number]["flops"], log[number]
        if order[number]["clock"] != entry["clock"]:
            errors.append(f"chain {number} is on {order[number]['clock']} in the order file, on {entry['clock']} in the log")
        if len(flops) != entry["length"]:
            errors.append(f"chain {number} has {len(flops)} flops in the order file, {entry['length']} in the log")
        if flops[0] != entry["head"] or flops[-1] != entry["tail"]:
            errors.append(f"chain {number} has other ends in the order file than in the log")
    return errors


# Every flop of the order file must be a scan flop of the netlist, once,
# and every scan flop of the netlist must be on a chain.
def check_members(order, flops):
    errors = []
    seen = {}
    for number, chain in sorted(order.items()):
        missing = []
        for name in chain["flops"]:
            if name in seen:
                errors.append(f"{name} is on chain {seen[name]} and chain {number}")
            seen[name] = number
            if name not in flops:
                missing.append(name)
        if missing:
            errors.append(f"chain {number}, {len(missing)} flops of the order file are not scan flops "
                          f"of the netlist: {' '.join(missing[:REPORT_LIMIT])}")
    unlisted = sorted(set(flops) - set(seen))
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist are on no chain of the order file: "
                      f"{' '.join(unlisted[:REPORT_LIMIT])}")
    return errors


# =============================================================================
# Testbench inputs
# =============================================================================

def write_probe(path, order, order_path, scope):
    names = [name for _, chain in sorted(order.items()) for name in chain["flops"]]
    with open(path, "w") as probe:
        probe.write("// " + "=" * 76 + "\n")
        probe.write(f"// scan_order_probe.sv  Written by scripts/scan_chains.py from {order_path}\n")
        probe.write("// " + "=" * 76 + "\n\n")
        probe.write("module scan_order_probe;\n\n")
        probe.write(f"  localparam int FLOPS = {len(names)};\n\n")
        probe.write("  wire   [FLOPS-1:0] q;\n")
        probe.write("  string             name [FLOPS];\n\n")
        for index, name in enumerate(names):
            probe.write(f"  assign q[{index}] = {scope}.\\{name} .Q;\n")
        probe.write("\n  initial begin\n")
        for index, name in enumerate(names):
            probe.write(f"    name[{index}] = \"{name}\";\n")
        probe.write("  end\n\nendmodule\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scope", default="scan_shift_tb.dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--probe", required=True)
    args = parser.parse_args()

    log = read_stitch_log(args.log)
    order = read_scan_def(args.order)
    if sorted(order) != list(range(args.chains)):
        sys.exit(f"scan: the order file lists chains {sorted(order)}, not 0 to {args.chains - 1}")
    _, cells = read_netlist(args.netlist)
    flops = scan_flops(cells)

    errors = check_log(order, log) + check_members(order, flops)
    for error in errors:
        print(f"scan: {error}")
    if errors:
        sys.exit(f"scan: FAIL, the order file {args.order} does not describe {args.netlist}")

    with open(args.out, "w") as out:
        for number, chain in sorted(order.items()):
            out.write(f"+chain_length_{number}={len(chain['flops'])}\n")
            print(f"scan: chain {number} on {chain['clock']}, {len(chain['flops'])} flops, "
                  f"{chain['scan_in']} to {chain['scan_out']}")
    write_probe(args.probe, order, args.order, args.scope)
    print(f"scan: {len(flops)} scan flops in {args.netlist}, all in the order file")


if __name__ == "__main__":
    main()
