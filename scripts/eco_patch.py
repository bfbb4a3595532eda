#!/usr/bin/env python3
# =============================================================================
# eco_patch.py  Functional ECO patch from two gate netlists
# =============================================================================

import argparse
import hashlib
import math
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Liberty
# =============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)
                if match:
                    cell = {"outputs": {}, "inputs": set(), "state": False, "clock_gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(2)
                if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
                    cell["state"] = True
                if cell is not None and text.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    elif match.group(1) == "input":
                        cell["inputs"].add(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and cell is not None and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    for cell in cells.values():
        for pin, function in cell["outputs"].items():
            if function is not None and re.search(r"\bI?Q", function):
                cell["state"] = True
    return cells


def compile_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r'v["\1"]', text)
    text = text.replace('v["1"]', "MASK").replace('v["0"]', "0")
    if text.strip() == "1":
        text = "MASK"
    return eval(f"lambda v: ({text}) & MASK", {"MASK": MASK})


# =============================================================================
# Gate netlist
# =============================================================================

def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index("module"):text.rindex("endmodule")]
    statements = body.split(";")
    ports = {"input": [], "output": []}
    instances = {}
    for statement in statements[1:]:
        words = statement.strip()
        if not words:
            continue
        match = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", words, re.S)
        if match:
            kind = match.group(1)
            names = [plain(n) for n in match.group(5).split(",") if n.strip()]
            if kind in ports:
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[kind].append(f"{name}[{bit}]")
                    else:
                        ports[kind].append(name)
            continue
        if words.startswith("assign"):
            fail(f"assign statements are not read: {words[:80]}")
        match = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+\s|[A-Za-z0-9_\[\]\.$]+)\s*\((.*)\)\s*$", words, re.S)
        if not match:
            fail(f"unread statement in {path}: {words[:120]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                nets = [plain(n) for n in expression[1:-1].split(",")]
            else:
                nets = [plain(expression)]
            pins[pin] = nets
        instances[name] = (master, pins)
    return ports, instances


def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < PATTERNS:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little")
        counter += 1
    return value & MASK


class Design:
    """A gate netlist with a signature on every net from random sources."""

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.sinks = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net in ("1'b0", "1'b1"):
                        continue
                    if cell is not None and pin in cell["outputs"]:
                        width = len(nets)
                        if net in self.driver:
                            fail(f"{net} has two drivers in {path}")
                        self.driver[net] = (name, pin, width - 1 - bit)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))
        for port in self.ports["input"]:
            self.driver[port] = ("port", port, 0)
        self.signature = {}

    def source_key(self, name, pin, bit):
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell["state"] or cell["clock_gate"] or cell["outputs"].get(pin) is None:
            return f"{name}/{pin}/{bit}"
        return None

    def sign(self):
        signature = self.signature
        for port in self.ports["input"]:
            signature[port] = random_word(f"port/{port}")
        signature["1'b0"] = 0
        signature["1'b1"] = MASK
        functions = {}
        order = []
        state = {}
        for start in list(self.driver):
            if start in state:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if state.get(net) == 2:
                    stack.pop()
                    continue
                if net not in self.driver:
                    state[net] = 2
                    signature[net] = 0
                    stack.pop()
                    continue
                name, pin, bit = self.driver[net]
                if name == "port" or self.source_key(name, pin, bit) is not None:
                    if name != "port":
                        signature[net] = random_word(self.source_key(name, pin, bit))
                    state[net] = 2
                    stack.pop()
                    continue
                if state.get(net) == 1:
                    state[net] = 2
                    order.append(net)
                    stack.pop()
                    continue
                state[net] = 1
                master, pins = self.instances[name]
                for input_pin in self.cells[master]["inputs"]:
                    for input_net in pins.get(input_pin, []):
                        if state.get(input_net) == 1:
                            fail(f"combinational loop through {input_net}")
                        if state.get(input_net) != 2 and input_net not in ("1'b0", "1'b1"):
                            stack.append(input_net)
        for net in order:
            name, pin, _ = self.driver[net]
            master, pins = self.instances[name]
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(self.cells[master]["outputs"][pin])
            values = {}
            for input_pin in self.cells[master]["inputs"]:
                nets = pins.get(input_pin)
                values[input_pin] = signature.get(nets[0], 0) if nets else 0
            signature[net] = functions[key](values)

    def registers(self):
        return {name for name, (master, _) in self.instances.items()
                if self.cells.get(master, {}).get("state") and not self.cells[master]["clock_gate"]
                and master in self.cells and "RM_" not in master}


# =============================================================================
# Layout data
# =============================================================================

def read_def(path):
    places = {}
    scale = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def read_chains(path):
    chains = {}
    clocks = {}
    chain = None
    ordered = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and words[1].startswith("chain_"):
                chain = int(words[1][6:])
                chains[chain] = []
                ordered = False
            elif words[:2] == ["+", "PARTITION"]:
                clocks[chain] = words[2]
            elif words[:2] == ["+", "ORDERED"]:
                ordered = True
            elif words[0] == "+":
                ordered = False
            elif ordered and chain is not None:
                chains[chain].append(words[0])
    return chains, clocks


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# =============================================================================
# Patch
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--frozen-synth", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--chains", required=True, help="chain order of the layout")
    parser.add_argument("--scan-swap", required=True, help="plain and scan flop pairs")
    parser.add_argument("--scan-clock", required=True, help="partition of the chains that take the new flops")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--leaf-reach", type=float, required=True, help="um from a new flop to its clock leaf")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--order", required=True, help="chain order file to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", required=True, help="timing endpoints that the patch touches, to write")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    layout = Design(args.layout, cells)
    synth = Design(args.synth, cells)
    frozen = Design(args.frozen_synth, cells)
    for design in (layout, synth, frozen):
        for name, (master, _) in design.instances.items():
            if master not in cells:
                fail(f"{master} of {name} has no Liberty view")
        design.sign()
    report = []

    # Registers changed by the RTL patch: new ones, and those whose data
    # input differs between the two syntheses
    frozen_registers = frozen.registers()
    synth_registers = synth.registers()
    layout_registers = layout.registers()
    removed = sorted(frozen_registers - synth_registers)
    if removed:
        fail(f"registers removed by the change are not handled: {removed[:5]}")
    missing = sorted(name for name in frozen_registers if name not in layout_registers)
    if missing:
        fail(f"{len(missing)} registers of the frozen synthesis are not in the layout, first {missing[0]}")
    added = sorted(synth_registers - frozen_registers)
    changed = []
    for name in sorted(frozen_registers):
        for pin in ("D", "RESET_B"):
            old_nets = frozen.instances[name][1].get(pin)
            new_nets = synth.instances[name][1].get(pin)
            if old_nets is None and new_nets is None:
                continue
            if frozen.signature.get(old_nets[0]) != synth.signature.get(new_nets[0]):
                changed.append((name, pin))
    for name in sorted(frozen_registers):
        old_nets = layout.instances[name][1].get("D")
        new_nets = frozen.instances[name][1].get("D")
        if layout.signature.get(old_nets[0]) != frozen.signature.get(new_nets[0]):
            fail(f"the layout's {name} does not match the frozen synthesis")
    report.append(f"eco_patch: {len(added)} registers added, {len(changed)} register inputs changed")
    for name in added:
        report.append(f"eco_patch: added register {name}")
    for name, pin in changed:
        report.append(f"eco_patch: changed input {name}/{pin}")

    # Outputs and macro inputs must not change
    for port in synth.ports["output"]:
        if synth.signature.get(port) != frozen.signature.get(port):
            if not any(synth.driver.get(port, ("",))[0] == name for name, _ in changed):
                fail(f"output {port} changes outside a register")
    for name, (master, pins) in frozen.instances.items():
        if not master.startswith("RM_"):
            continue
        for pin, nets in pins.items():
            if pin in cells[master]["outputs"]:
                continue
            new_nets = synth.instances[name][1][pin]
            for old_net, new_net in zip(nets, new_nets):
                if frozen.signature.get(old_net) != synth.signature.get(new_net):
                    fail(f"macro input {name}/{pin} changes")

    # Layout nets by signature
    classes = {}
    for net, value in layout.signature.items():
        if net in ("1'b0", "1'b1"):
            continue
        classes.setdefault(value, []).append(net)

    # Cells of the new logic: the cone of each changed input back to nets
    # that the layout already has
    new_cells = {}
    new_nets = set()
    reused = {}
    clock_pins = []

    def cut(net):
        if net in reused or net in new_nets:
            return
        value = synth.signature.get(net)
        if value is not None and value in classes and value not in (0, MASK):
            reused[net] = classes[value]
            return
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port":
            fail(f"{net} has no match in the layout and no driver")
        name, pin, _ = driver
        if name in synth_registers and name not in added:
            fail(f"{net} comes from register {name} but matches no layout net")
        new_nets.add(net)
        if name in new_cells:
            return
        new_cells[name] = synth.instances[name]
        master, pins = synth.instances[name]
        if cells[master]["state"] and not cells[master]["clock_gate"]:
            return
        for input_pin in cells[master]["inputs"]:
            for input_net in pins.get(input_pin, []):
                cut(input_net)

    for name in added:
        master, pins = synth.instances[name]
        new_cells[name] = (master, pins)
        for pin, nets in pins.items():
            if pin in cells[master]["outputs"]:
                new_nets.update(nets)
        for pin, nets in pins.items():
            if pin in cells[master]["outputs"]:
                continue
            if pin == "CLK":
                clock_pins.append((name, nets[0]))
                continue
            cut(nets[0])
    for name, pin in changed:
        cut(synth.instances[name][1][pin][0])
    report.append(f"eco_patch: {len(new_cells)} cells to add, {len(reused)} layout nets reused")

    # Clock roots of the new flops: a clock port or a clock gate that the
    # layout has under the same name
    clock_roots = {}
    for name, net in clock_pins:
        driver = synth.driver.get(net)
        if driver is None:
            fail(f"clock of {name} has no driver")
        if driver[0] == "port":
            clock_roots[name] = ("port", net)
        else:
            gate = driver[0]
            if gate not in layout.instances or not cells[layout.instances[gate][0]]["clock_gate"]:
                fail(f"clock gate {gate} of {name} is not in the layout")
            clock_roots[name] = ("gate", gate)

    # Places: layout cells from the DEF, new cells at the mean of what they
    # connect to
    places = read_def(args.def_file)

    def net_place(net):
        driver = layout.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in places:
            return places[driver[0]]
        loads = [places[n] for n, _ in layout.sinks.get(net, []) if n in places]
        if loads:
            return (sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads))
        return None

    def class_load(members):
        return sum(len(layout.sinks.get(m, [])) for m in members)

    def root_of(members):
        for member in members:
            driver = layout.driver.get(member)
            if driver and (driver[0] == "port" or not layout.instances[driver[0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate"))):
                return member
        return members[0]

    reconnect_loads = {}
    for name, pin in changed:
        net = synth.instances[name][1][pin][0]
        reconnect_loads.setdefault(net, []).append(name)

    new_place = {}
    for name in new_cells:
        anchors = []
        master, pins = new_cells[name]
        for pin, nets in pins.items():
            if pin == "CLK":
                continue
            for net in nets:
                if net in reused and class_load(reused[net]) <= 2 * args.max_fanout:
                    place = net_place(root_of(reused[net]))
                    if place:
                        anchors.append(place)
                for load in reconnect_loads.get(net, []):
                    anchors.append(places[load])
        new_place[name] = anchors
    fixed = {name: list(anchors) for name, anchors in new_place.items()}
    position = {}
    for name, anchors in fixed.items():
        position[name] = anchors[0] if anchors else None
    def settle(moving):
        for _ in range(30):
            for name in moving:
                points = list(fixed[name])
                master, pins = new_cells[name]
                for pin, nets in pins.items():
                    for net in nets:
                        for other, (other_master, other_pins) in new_cells.items():
                            if other != name and position.get(other) and any(net in n for n in other_pins.values()):
                                points.append(position[other])
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    settle(list(new_cells))

    # Clock leaf of each new flop: the nearest leaf of its root that drives
    # fewer than the fanout limit, within reach. The flop then stands at
    # the leaf's driver and the other new cells settle around it. A flop
    # without such a leaf keeps its root, for a leaf cell of its own.
    load_count = {net: len(sinks) for net, sinks in layout.sinks.items()}

    def output_nets(name):
        master, pins = layout.instances[name]
        return [nets[0] for pin, nets in pins.items() if pin in cells[master]["outputs"]]

    def clock_leaves(root_net):
        leaves = []
        queue = [root_net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            is_leaf = False
            for name, pin in layout.sinks.get(net, []):
                master = layout.instances[name][0]
                if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    queue.extend(output_nets(name))
                elif pin == "CLK":
                    is_leaf = True
            if is_leaf:
                leaves.append(net)
        return leaves

    clock_refs = {}
    for name in sorted(clock_roots):
        kind, root = clock_roots[name]
        root_net = root if kind == "port" else output_nets(root)[0]
        best = None
        for leaf in clock_leaves(root_net):
            driver = layout.driver.get(leaf)
            if driver is None or driver[0] == "port" or load_count.get(leaf, 0) >= args.max_fanout:
                continue
            away = distance(places[driver[0]], position[name])
            if best is None or away < best[0]:
                best = (away, leaf)
        if best is None or best[0] > args.leaf_reach:
            report.append(f"eco_patch: {name} has no leaf of {root} within {args.leaf_reach} um")
            continue
        load_count[best[1]] += 1
        clock_refs[name] = best[1]
        position[name] = places[layout.driver[best[1]][0]]
        fixed[name] = [position[name]]
        report.append(f"eco_patch: {name}/CLK on leaf {best[1]} ({load_count[best[1]]} sinks now), "
                      f"{best[0]:.1f} um from the first place")
    settle([name for name in new_cells if name not in clock_refs])

    for name, place in position.items():
        if place is None:
            fail(f"no place found for {name}")

    # Net of each reused class for each pin: the nearest member with room
    # for one more load
    lines = []
    eco_net_names = {}

    def new_net_name(net):
        if net not in eco_net_names:
            eco_net_names[net] = f"eco_net_{len(eco_net_names) + 1}"
            lines.append(f"net {eco_net_names[net]}")
        return eco_net_names[net]

    def layout_ref(net):
        driver = layout.driver.get(net)
        if driver is None:
            fail(f"layout net {net} has no driver")
        if driver[0] == "port":
            return f"port:{net}"
        return f"pin:{driver[0]}/{driver[1]}"

    def choose(members, place):
        best = None
        for member in members:
            if load_count.get(member, 0) >= args.max_fanout:
                continue
            member_place = net_place(member)
            if member_place is None:
                continue
            cost = distance(member_place, place)
            if best is None or cost < best[0]:
                best = (cost, member)
        if best is None:
            fail(f"no net of a class of {len(members)} has room for a load")
        load_count[best[1]] = load_count.get(best[1], 0) + 1
        return best[1]

    swap = dict(zip(args.scan_swap.split()[0::2], args.scan_swap.split()[1::2]))
    names = {}
    for name in sorted(new_cells):
        master, _ = new_cells[name]
        if name in added:
            names[name] = name
            if master not in swap:
                fail(f"{master} of {name} has no scan flop in the swap list")
        else:
            names[name] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "", name)
    for name in sorted(new_cells):
        master, pins = new_cells[name]
        master = swap.get(master, master)
        x, y = position[name]
        lines.append(f"cell {names[name]} {master} {x:.3f} {y:.3f}")
    for name in sorted(new_cells):
        master, pins = new_cells[name]
        for pin, nets in sorted(pins.items()):
            net = nets[0]
            if pin == "CLK" and name in clock_refs:
                lines.append(f"clock {names[name]} CLK {layout_ref(clock_refs[name])}")
                continue
            if pin == "CLK" and name in clock_roots:
                kind, root = clock_roots[name]
                lines.append(f"clock {names[name]} CLK {kind}:{root}")
                continue
            if pin in cells[master]["outputs"] or net in new_nets:
                lines.append(f"connect {names[name]} {pin} {new_net_name(net)}")
                continue
            if net in ("1'b0", "1'b1"):
                fail(f"constant input {name}/{pin} is not handled")
            member = choose(reused[net], position[name])
            lines.append(f"connect {names[name]} {pin} {layout_ref(member)}")
            report.append(f"eco_patch: {names[name]}/{pin} takes {member}, "
                          f"{distance(net_place(member), position[name]):.1f} um away")
    for name, pin in changed:
        net = synth.instances[name][1][pin][0]
        if net in new_nets:
            lines.append(f"reconnect {name} {pin} {new_net_name(net)}")
        else:
            member = choose(reused[net], places[name])
            lines.append(f"reconnect {name} {pin} {layout_ref(member)}")

    # Scan: each new flop joins one chain between two neighbours, SCE on
    # the nearest scan enable net
    chains, chain_clocks = read_chains(args.chains)
    # One new flop a chain, and the chains of the clock still differ by one
    # flop at most
    allowed = [chain for chain in chains if chain_clocks.get(chain) == args.scan_clock]
    enable_value = layout.signature.get("scan_en")
    flops = sorted(added)
    best = None

    def link_cost(flop, chain):
        members = chains[chain]
        place = position[flop]
        result = None
        for index in range(1, len(members)):
            a = places[members[index - 1].replace("\\", "")]
            b = places[members[index].replace("\\", "")]
            cost = distance(a, place) + distance(place, b) - distance(a, b)
            if result is None or cost < result[0]:
                result = (cost, index)
        return result

    costs = {(flop, chain): link_cost(flop, chain) for flop in flops for chain in allowed}

    def assign(index, total, chosen):
        nonlocal best
        if index == len(flops):
            lengths = [len(chains[c]) + (1 if c in chosen.values() else 0) for c in allowed]
            if max(lengths) - min(lengths) <= 1 and (best is None or total < best[0]):
                best = (total, dict(chosen))
            return
        for chain in allowed:
            if chain in chosen.values():
                continue
            chosen[flops[index]] = chain
            assign(index + 1, total + costs[(flops[index], chain)][0], chosen)
            del chosen[flops[index]]

    assign(0, 0.0, {})
    if best is None:
        fail(f"{len(flops)} new flops cannot join the {args.scan_clock} chains and keep them within one flop")
    for flop in flops:
        chain = best[1][flop]
        _, index = link_cost(flop, chain)
        after = chains[chain][index].replace("\\", "")
        lines.append(f"scan {flop} {chain} {after}")
        chains[chain].insert(index, flop)
        report.append(f"eco_patch: scan flop {flop} on chain {chain} ahead of {after}")
        member = choose(classes[enable_value], position[flop])
        lines.append(f"connect {flop} SCE {layout_ref(member)}")

    # Chain order of the changed layout
    with open(args.order, "w") as out:
        out.write("# Scan chain order after the sync polarity ECO, written by scripts/eco_patch.py\n")
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN kasane_rpu ;\n\n')
        out.write(f"SCANCHAINS {len(chains)} ;\n")
        for chain in sorted(chains):
            out.write(f"- chain_{chain}\n  + PARTITION {chain_clocks[chain]}\n")
            out.write("  + COMMONSCANPINS ( IN SCD ) ( OUT Q )\n")
            out.write(f"  + START PIN scan_in[{chain}]\n  + ORDERED\n")
            for member in chains[chain]:
                out.write(f"      {member}\n")
            out.write(f"  + STOP PIN scan_out[{chain}] ;\n")
        out.write("END SCANCHAINS\n\nEND DESIGN\n")
    for chain in sorted(chains):
        members = chains[chain]
        report.append(f"scan: chain {chain} on {chain_clocks[chain]}, {len(members)} flops, "
                      f"head {members[0]}, tail {members[-1]}")

    # Endpoints whose paths the patch changes: the changed data inputs, the
    # new flops' inputs and the scan inputs after each new flop
    endpoints = [f"{name}/{pin}" for name, pin in changed]
    for flop in flops:
        endpoints += [f"{flop}/D", f"{flop}/SCD"]
    for line in lines:
        if line.startswith("scan "):
            endpoints.append(line.split()[3] + "/SCD")
    with open(args.endpoints, "w") as out:
        out.write("\n".join(endpoints) + "\n")

    with open(args.patch, "w") as out:
        out.write("# Functional ECO patch, written by scripts/eco_patch.py\n")
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
