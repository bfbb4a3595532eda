#!/usr/bin/env python3
# =============================================================================
# eco_spare.py  Metal-only change list from spare cells
# =============================================================================

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import MASK, Design, compile_function, read_def, read_liberty  # noqa: E402
import eco_metal_def  # noqa: E402

def fail(message):
    print(f"eco_spare: FAIL {message}")
    sys.exit(1)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# =============================================================================
# Cone evaluation with some nets forced
# =============================================================================

class Evaluator:
    def __init__(self, design):
        self.design = design
        self.functions = {}

    def value(self, net, forced):
        memo = dict(forced)
        return self._value(net, memo)

    def _value(self, net, memo):
        if net in memo:
            return memo[net]
        design = self.design
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port" or design.source_key(*driver) is not None:
            memo[net] = design.signature.get(net, 0)
            return memo[net]
        name, pin, _ = driver
        master, pins = design.instances[name]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(design.cells[master]["outputs"][pin])
        values = {}
        for input_pin in design.cells[master]["inputs"]:
            nets = pins.get(input_pin)
            values[input_pin] = self._value(nets[0], memo) if nets else 0
        memo[net] = self.functions[key](values)
        return memo[net]


# =============================================================================
# Coarse path lengths round the macros
# =============================================================================

class Grid:
    """Path lengths on a coarse grid, with the macros, their halo and the keep-out blocked"""

    def __init__(self, def_file, lef_files, step, halo, keepout_share):
        sizes = {}
        for path in lef_files:
            macro = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = None if words[1].startswith("sg13g2_") else words[1]
                    elif words[:1] == ["SIZE"] and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
        boxes = []
        die = core = None
        with open(def_file) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["DIEAREA"]:
                    die = (int(words[2]) / 1000, int(words[3]) / 1000, int(words[6]) / 1000, int(words[7]) / 1000)
                if len(words) > 2 and words[0] == "-" and words[2] in sizes and "(" in words:
                    at = words.index("(")
                    x, y = int(words[at + 1]) / 1000, int(words[at + 2]) / 1000
                    w, h = sizes[words[2]]
                    if words[at + 4] in ("E", "W", "FE", "FW"):
                        w, h = h, w
                    boxes.append((x - halo, y - halo, x + w + halo, y + h + halo))
                if words[:1] == ["END"] and words[1:2] == ["COMPONENTS"]:
                    break
        if die is None or not boxes:
            fail(f"{def_file}: no die area or no macro")
        side = keepout_share * (die[3] - die[1])
        boxes.append((die[2] - side, die[3] - side, die[2], die[3]))
        self.step = step
        self.nx = int((die[2] - die[0]) / step) + 1
        self.ny = int((die[3] - die[1]) / step) + 1
        self.blocked = bytearray(self.nx * self.ny)
        for i in range(self.nx):
            for j in range(self.ny):
                x, y = (i + 0.5) * step, (j + 0.5) * step
                if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                    self.blocked[i * self.ny + j] = 1
        self.cache = {}

    def cell(self, point):
        i = min(max(int(point[0] / self.step), 0), self.nx - 1)
        j = min(max(int(point[1] / self.step), 0), self.ny - 1)
        return i, j

    def lengths(self, point):
        key = self.cell(point)
        if key in self.cache:
            return self.cache[key]
        far = 1 << 30
        length = [far] * (self.nx * self.ny)
        start = key[0] * self.ny + key[1]
        length[start] = 0
        queue = [start]
        ny = self.ny
        for index in queue:
            i, j = divmod(index, ny)
            for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                a, b = i + di, j + dj
                if 0 <= a < self.nx and 0 <= b < ny:
                    other = a * ny + b
                    if length[other] == far and not self.blocked[other]:
                        length[other] = length[index] + 1
                        queue.append(other)
        self.cache[key] = length
        return length

    def distance(self, a, b):
        i, j = self.cell(b)
        steps = self.lengths(a)[i * self.ny + j]
        if steps >= 1 << 30:
            fail(f"no path from {a} to {b} round the macros")
        return steps * self.step


# =============================================================================
# Spare cells and places
# =============================================================================

def read_map(path):
    spares = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            spares[row["instance"]] = row
    if not spares:
        fail(f"{path} lists no spare cell")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="spare-cell map of the layout")
    parser.add_argument("--synth", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--base-synth", required=True, help="synthesis the layout was built from")
    parser.add_argument("--long-net", type=float, default=550.0, help="um of wire that a spare buffer drives at most")
    parser.add_argument("--hop-cost", type=float, default=100.0, help="um added for each buffer of a chain")
    parser.add_argument("--gate-reach", type=float, default=200.0, help="um from a changed register to its gate's group")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macro sizes")
    parser.add_argument("--halo", type=float, default=3.78)
    parser.add_argument("--keepout-share", type=float, default=0.2)
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    layout = Design(args.layout, cells)
    synth = Design(args.synth, cells)
    base = Design(args.base_synth, cells)
    for design in (layout, synth, base):
        for name, (master, _) in design.instances.items():
            if master not in cells:
                fail(f"{master} of {name} has no Liberty view")
        design.sign()
    report = []

    # Registers added or changed by the patch
    spares = read_map(args.map)
    base_registers = base.registers()
    synth_registers = synth.registers()
    layout_registers = layout.registers() - set(spares)
    if base_registers - synth_registers:
        fail(f"registers removed by the change are not handled: {sorted(base_registers - synth_registers)[:5]}")
    if base_registers != layout_registers:
        fail(f"the layout's registers differ from its synthesis: "
             f"{sorted(base_registers ^ layout_registers)[:5]}")
    added = sorted(synth_registers - base_registers)
    changed = []
    for name in sorted(base_registers):
        for pin in ("D", "RESET_B"):
            old = base.instances[name][1].get(pin)
            new = synth.instances[name][1].get(pin)
            if old is None and new is None:
                continue
            if base.signature.get(old[0]) != synth.signature.get(new[0]):
                changed.append((name, pin))
        old = layout.instances[name][1].get("D")
        new = base.instances[name][1].get("D")
        if layout.signature.get(old[0]) != base.signature.get(new[0]):
            fail(f"the layout's {name} does not match its synthesis")
    for port in synth.ports["output"]:
        if synth.signature.get(port) != base.signature.get(port):
            fail(f"output {port} changes outside a register")
    report.append(f"eco_spare: {len(added)} registers added, {len(changed)} register inputs changed")
    if not added and not changed:
        fail("the syntheses do not differ")

    # Layout nets by function, both polarities
    classes = {}
    for net, value in layout.signature.items():
        if net in ("1'b0", "1'b1") or value in (0, MASK):
            continue
        if layout.driver.get(net, ("",))[0] in spares:
            continue
        classes.setdefault(value, []).append(net)
    register_q = {}
    for name in added:
        q = synth.instances[name][1]["Q"][0]
        register_q[synth.signature[q]] = name

    def match(value, care=MASK):
        """A layout net or a new register with this function, and its polarity"""
        for polarity, wanted in ((1, value), (0, ~value & MASK)):
            if care == MASK:
                if wanted in classes:
                    return ("net", root(classes[wanted]), polarity)
                if wanted in register_q:
                    return ("register", register_q[wanted], polarity)
            else:
                for signature, members in classes.items():
                    if (signature ^ wanted) & care == 0:
                        return ("net", root(members), polarity)
                for signature, name in register_q.items():
                    if (signature ^ wanted) & care == 0:
                        return ("register", name, polarity)
        return None

    def root(members):
        """The member nearest the logic: a buffer's input before its output"""
        for member in sorted(members):
            driver = layout.driver.get(member)
            if driver and (driver[0] == "port" or not layout.instances[driver[0]][0].startswith(
                    ("sg13g2_buf", "sg13g2_dlygate"))):
                return member
        return sorted(members)[0]

    evaluator = Evaluator(synth)

    # Signals over layout nets and new registers, in the changed synthesis
    def source_of(net):
        """A layout net or a new register with the function of a net of the changed synthesis"""
        value = synth.signature.get(net)
        found = match(value) if value is not None else None
        if found is not None:
            return found
        driver = synth.driver.get(net)
        if driver and driver[0] in added and driver[1] == "Q":
            return ("register", driver[0], 1)
        return None

    def network_for(value, inputs):
        """Fewest spare cells that give value from two sources, either polarity"""
        best = None
        signs = [synth.signature[net] for net in inputs]
        sources = [source_of(net) for net in inputs]
        if any(source is None for source in sources):
            return None
        for kind, function in (("nand", lambda a, b: ~(a & b) & MASK), ("nor", lambda a, b: ~(a | b) & MASK)):
            for invert in itertools.product((0, 1), repeat=2):
                operands = []
                for sign, source, flip in zip(signs, sources, invert):
                    level = sign if source[2] == 1 else ~sign & MASK
                    operands.append(~level & MASK if flip else level)
                out = function(*operands)
                if out == value:
                    polarity = 1
                elif out == ~value & MASK:
                    polarity = 0
                else:
                    continue
                cost = 1 + sum(invert) + (1 - polarity) * 0.5
                if best is None or cost < best[0]:
                    best = (cost, {"kind": kind, "sources": sources, "invert": invert, "polarity": polarity})
        return best[1] if best else None

    def build(value, what):
        """A signal with this function: an existing net, or a spare network over two sources"""
        found = match(value)
        if found is not None:
            return {"kind": "net", "source": found, "polarity": found[2]}
        for polarity, wanted in ((1, value), (0, ~value & MASK)):
            for net, signature in synth.signature.items():
                if signature != wanted:
                    continue
                driver = synth.driver.get(net)
                if not driver or driver[0] == "port":
                    continue
                master, pins = synth.instances[driver[0]]
                inputs = [pins[pin][0] for pin in sorted(cells[master]["inputs"]) if pin in pins]
                if len(inputs) != 2:
                    continue
                network = network_for(value, inputs)
                if network is not None:
                    report.append(f"eco_spare: {what} is built from spares: {network['kind']} of "
                                  + ", ".join(("NOT " if flip else "") + describe(source)
                                              for source, flip in zip(network["sources"], network["invert"]))
                                  + ("" if network["polarity"] else ", inverted"))
                    return network
        fail(f"{what}: no layout net and no two-input spare network gives it")

    # Enable flip-flops: next = E ? d : Q
    flops = []
    for name in added:
        pins = synth.instances[name][1]
        q = pins["Q"][0]
        d = pins["D"][0]
        clock = synth.driver.get(pins["CLK"][0])
        if clock is None or clock[0] != "port":
            fail(f"{name} is not on a free-running clock port")
        low = evaluator.value(d, {q: 0})
        high = evaluator.value(d, {q: MASK})
        enable = ~(low ^ high) & MASK
        if high != (low | (~enable & MASK)) or enable == 0:
            fail(f"{name} is not an enable flip-flop")
        found_data = match(low, enable)
        if found_data is None or found_data[2] != 1:
            fail(f"{name}: no layout net or new register gives its data")
        flops.append({"name": name, "clock": clock[1], "enable": build(enable, f"the enable of {name}"),
                      "data": found_data, "reset": pins["RESET_B"][0]})
        report.append(f"eco_spare: {name} on {clock[1]}, data {describe(found_data)}")

    # Changed register inputs: a network over the old net and a new register
    gates = []
    for name, pin in changed:
        if pin != "D":
            fail(f"{name}/{pin} changes, and only D inputs are handled")
        d = synth.instances[name][1]["D"][0]
        network = build(synth.signature[d], f"{name}/D")
        if network["kind"] == "net" or network["polarity"] != 1:
            fail(f"{name}/D needs an inverted network, which is not handled")
        gates.append({"name": name, "network": network})

    # Resets: each new flip-flop on the domain reset that spare flip-flops have
    spare_reset = {}
    for inst, row in spares.items():
        if row["master"].startswith("sg13g2_sdf"):
            spare_reset.setdefault(row["clock"], set()).add(
                layout.signature.get(layout.instances[inst][1]["RESET_B"][0]))
    for flop in flops:
        wanted = synth.signature.get(flop["reset"])
        if spare_reset.get(flop["clock"]) != {wanted}:
            fail(f"the spare flip-flops of {flop['clock']} do not have the reset of {flop['name']}")

    # Places of the pins that each role joins
    places = read_def(args.def_file)

    def net_points(net):
        points = []
        driver = layout.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in places:
            points.append(places[driver[0]])
        for sink, _ in layout.sinks.get(net, []):
            if sink in places:
                points.append(places[sink])
        if not points:
            fail(f"net {net} has no placed pin")
        return points

    groups = {}
    for inst, row in spares.items():
        groups.setdefault(row["group"], {})[inst[len(row["group"]) + 1:]] = row

    def centre(group):
        rows = groups[group].values()
        xs = [float(r["x_um"]) for r in rows]
        ys = [float(r["y_um"]) for r in rows]
        return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    centres = {g: centre(g) for g in groups}
    reach_cache = {}

    def reach(net, group):
        key = (net, group)
        if key not in reach_cache:
            reach_cache[key] = min(distance(p, centres[group]) for p in net_points(net))
        return reach_cache[key]

    if len(flops) != 2 or len(gates) != 1:
        fail("the spare mapping handles two enable flip-flops and one gate")
    if any(f["clock"] != flops[0]["clock"] for f in flops):
        fail("the new flip-flops are on different clocks")
    staged = next(f for f in flops if f["data"][0] == "net")
    active = next(f for f in flops if f is not staged)
    if active["data"] != ("register", staged["name"], 1):
        fail(f"{active['name']} does not take {staged['name']}")
    gate = gates[0]
    pix_groups = sorted(g for g, members in groups.items()
                        if all(members[f]["clock"] == staged["clock"] for f in ("dff0", "dff1")))
    target = places[gate["name"]]

    def network_nets(signal):
        if signal["kind"] == "net":
            return [signal["source"][1]]
        return [source[1] for source in signal["sources"] if source[0] == "net"]

    def network_cells(signal):
        if signal["kind"] == "net":
            return {}
        count = {signal["kind"]: 1}
        inverters = sum(signal["invert"]) + (1 - signal["polarity"])
        if inverters:
            count["inv"] = inverters
        return count

    def register_inputs(signal):
        if signal["kind"] == "net":
            return [signal["source"][1]] if signal["source"][0] == "register" else []
        return [source[1] for source in signal["sources"] if source[0] == "register"]

    wires = eco_metal_def.Layout(args.def_file, *eco_metal_def.read_lef(args.lef))

    def reachable(inst):
        """Every input of the cell can be cut and reached: no wire of its
        tie nets stays over a cut pin once the pin's stub is gone"""
        master = layout.instances[inst][0]
        saved = {}
        blocked = False
        cut_pins = []
        for pin in sorted(cells[master]["inputs"]):
            net = layout.instances[inst][1].get(pin, [None])[0]
            if net not in wires.nets or (inst, pin) not in wires.nets[net]["pins"] \
                    or not net.startswith(spares[inst]["group"] + "_lo"):
                continue
            cut_pins.append(pin)
            entry = wires.nets[net]
            saved.setdefault(net, (list(entry["pins"]), list(entry["elements"])))
            removed, _ = eco_metal_def.prune(wires, net, (inst, pin))
            entry["pins"].remove((inst, pin))
            entry["elements"] = [t for i, t in enumerate(entry["elements"]) if i not in removed]
        for net in saved:
            for text in wires.nets[net]["elements"]:
                for layer, box in wires.element_shapes(text):
                    if layer not in ("Metal2", "Via1"):
                        continue
                    for pin in cut_pins:
                        for _, pin_box in wires.pin_shapes(inst, pin):
                            grown = (pin_box[0] - 300, pin_box[1] - 300, pin_box[2] + 300, pin_box[3] + 300)
                            if box[0] < grown[2] and grown[0] < box[2] and box[1] < grown[3] and grown[1] < box[3]:
                                blocked = True
        for net, (pins, elements) in saved.items():
            wires.nets[net]["pins"], wires.nets[net]["elements"] = pins, elements
        return not blocked

    usable = {}
    for inst in spares:
        kind = inst[len(spares[inst]["group"]) + 1:].rstrip("0123456789")
        if kind in ("dff", "mux", "inv", "nand", "nor", "buf") and reachable(inst):
            key = (spares[inst]["group"], kind)
            usable[key] = usable.get(key, 0) + 1
    report.append(f"eco_spare: {sum(usable.values())} spare cells can be cut from their ties and reached")

    # Group choice: shortest new wiring, two groups for the flip-flops

    def fits(assignments):
        use = {}
        for group, count in assignments:
            for kind, number in count.items():
                use[(group, kind)] = use.get((group, kind), 0) + number
        return all(number <= usable.get((group, kind), 0) for (group, kind), number in use.items())

    best = None
    gate_nets = [n for n in network_nets(gate["network"])]
    near_target = [g for g in groups if distance(centres[g], target) <= args.gate_reach]
    if not near_target:
        fail(f"no group within {args.gate_reach} um of {gate['name']}")
    for first, second in itertools.permutations(pix_groups, 2):
        cost_a = sum(reach(n, first) for n in network_nets(staged["enable"]) + [staged["data"][1]])
        cost_b = sum(reach(n, second) for n in network_nets(active["enable"])) \
            + distance(centres[first], centres[second])
        if best is not None and cost_a + cost_b >= best[0]:
            continue
        for third in near_target:
            cost = cost_a + cost_b + sum(reach(n, third) for n in gate_nets) \
                + distance(centres[second], centres[third]) + distance(centres[third], target)
            if best is not None and cost >= best[0]:
                continue
            counts = [(first, {"dff": 1, "mux": 1}), (first, network_cells(staged["enable"])),
                      (second, {"dff": 1, "mux": 1}), (second, network_cells(active["enable"])),
                      (third, network_cells(gate["network"]))]
            if fits(counts):
                best = (cost, first, second, third)
    if best is None:
        fail("no groups hold the cells of the change")
    _, group_a, group_b, group_c = best
    report.append(f"eco_spare: groups {group_a} (staged), {group_b} (active), {group_c} (gate), "
                  f"{best[0]:.1f} um of new connections by Manhattan distance")

    # Change lines
    lines = ["# Release 1.3 metal-only change, written by scripts/eco_spare.py",
             "# use INSTANCE FUNCTION / net NET / cut INSTANCE PIN TIE_NET /",
             "# join INSTANCE PIN NET / move INSTANCE PIN FROM_NET TO_NET"]
    taken = set()

    def take(group, kind, near=None):
        names = sorted(n for n in groups[group] if n.rstrip("0123456789") == kind
                       and f"{group}_{n}" not in taken and reachable(f"{group}_{n}"))
        if not names:
            fail(f"{group} has no {kind} left")
        if near is not None:
            names.sort(key=lambda n: abs(float(groups[group][n]["y_um"]) - near))
        inst = f"{group}_{names[0]}"
        taken.add(inst)
        return inst

    def tie_of(inst, pin):
        nets = layout.instances[inst][1].get(pin)
        if not nets or not nets[0].startswith(f"{spares[inst]['group']}_lo"):
            fail(f"{inst}/{pin} is not on a tie net of its group")
        return nets[0]

    def join(inst, pin, net):
        if pin in cells[layout.instances[inst][0]]["inputs"]:
            lines.append(f"cut {inst} {pin} {tie_of(inst, pin)}")
        lines.append(f"join {inst} {pin} {net}")

    new_nets = []

    def new_net(name):
        new_nets.append(name)
        lines.append(f"net {name}")
        return name

    register_net = {}

    def source_net(source, group):
        kind, name, _ = source
        if kind == "net":
            return name
        return register_net[name]

    def realise(signal, group, label, row):
        """Net of a signal in a group, with its spare network made"""
        if signal["kind"] == "net":
            return source_net(signal["source"], group), signal["polarity"]
        operands = []
        for index, (source, flip) in enumerate(zip(signal["sources"], signal["invert"])):
            net = source_net(source, group)
            if flip:
                inverter = take(group, "inv", row)
                lines.append(f"use {inverter} complement of {net}")
                join(inverter, "A", net)
                net = new_net(f"{label}_n{index}")
                join(inverter, "Y", net)
            operands.append(net)
        gate_cell = take(group, signal["kind"], row)
        lines.append(f"use {gate_cell} {signal['kind']}2 giving {label}")
        join(gate_cell, "A", operands[0])
        join(gate_cell, "B", operands[1])
        out = new_net(label)
        join(gate_cell, "Y", out)
        return out, signal["polarity"]

    def flop(group, spec, label):
        dff = take(group, "dff")
        row = float(spares[dff]["y_um"])
        mux = take(group, "mux", row)
        register_net[spec["name"]] = layout.instances[dff][1]["Q"][0]
        lines.append(f"use {dff} {spec['name']}")
        lines.append(f"use {mux} hold multiplexer of {spec['name']}")
        return dff, mux, row

    dff_a, mux_a, row_a = flop(group_a, staged, "staged")
    dff_b, mux_b, row_b = flop(group_b, active, "active")

    def connect_flop(group, spec, dff, mux, row, label):
        enable, polarity = realise(spec["enable"], group, f"conformal_off_{label}_enable", row)
        data = source_net(spec["data"], group)
        q = register_net[spec["name"]]
        if distance(centres[group], places[dff]) > args.long_net:
            fail(f"{dff} is far from its group")
        join(mux, "S", enable)
        join(mux, "A1" if polarity else "A0", data)
        join(mux, "A0" if polarity else "A1", q)
        d_net = new_net(f"conformal_off_{label}_d")
        join(mux, "X", d_net)
        join(dff, "D", d_net)

    connect_flop(group_a, staged, dff_a, mux_a, row_a, "staged")
    connect_flop(group_b, active, dff_b, mux_b, row_b, "active")

    # The gate before the changed register. Its input from the active
    # flip-flop runs round the macro rows when the groups stand in different
    # channels, so it goes through a chain of spare buffers, each driving at
    # most the long-net length by the path round the macros.
    grid = Grid(args.def_file, args.lef, 10.0, args.halo, args.keepout_share)
    long_wire = grid.distance(centres[group_b], centres[group_c])
    chain = []
    if long_wire > args.long_net:
        nodes = [g for g in groups if g != group_c and usable.get((g, "buf"), 0)
                 and all(not i.startswith(g + "_buf") for i in taken)]
        if group_b not in nodes:
            fail(f"the buffer of {group_b} is taken")
        settled = {group_b: (0.0, None)}
        frontier = {group_b: 0.0}
        while frontier:
            here = min(frontier, key=frontier.get)
            cost = frontier.pop(here)
            settled[here] = (cost, settled[here][1])
            if here == group_c:
                break
            for other in nodes + [group_c]:
                if other in settled and other != group_c and settled[other][0] <= cost:
                    continue
                step = grid.distance(centres[here], centres[other])
                if step > args.long_net:
                    continue
                total = cost + step + args.hop_cost
                if other not in settled or total < settled[other][0]:
                    if other not in frontier or total < frontier[other]:
                        frontier[other] = total
                        settled[other] = (total, here)
        if group_c not in settled or settled[group_c][1] is None:
            report.append("eco_spare: usable buffers in " + ", ".join(sorted(g for g in nodes)))
            print("\n".join(report))
            fail(f"no chain of spare buffers from {group_b} to {group_c} within {args.long_net} um a stage")
        node = settled[group_c][1]
        while node is not None:
            chain.append(node)
            node = settled[node][1]
        chain.reverse()
        control = register_net[active["name"]]
        for index, group in enumerate(chain):
            buffer = take(group, "buf")
            lines.append(f"use {buffer} stage {index + 1} of {len(chain)} from {dff_b} to {group_c}")
            join(buffer, "A", control)
            control = new_net(f"conformal_off_active_buffered{index + 1}")
            join(buffer, "X", control)
        register_net[active["name"]] = control
        stages = [grid.distance(centres[a], centres[b]) for a, b in zip(chain, chain[1:] + [group_c])]
        report.append(f"eco_spare: {long_wire:.0f} um round the macros from {group_b} to {group_c}, "
                      f"{len(chain)} spare buffers ({', '.join(chain)}), stages of "
                      f"{', '.join(f'{d:.0f}' for d in stages)} um")
    out, _ = realise(gate["network"], group_c, "conformal_off_visible", float(centres[group_c][1]))
    old_net = layout.instances[gate["name"]][1]["D"][0]
    lines.append(f"move {gate['name']} D {old_net} {out}")
    report.append(f"eco_spare: {sum(1 for l in lines if l.startswith('use '))} spare cells used, "
                  f"{sum(1 for l in lines if l.startswith('cut '))} pins cut, "
                  f"{sum(1 for l in lines if l.startswith('join '))} pins joined, {len(new_nets)} new nets")

    with open(args.change, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def describe(found):
    kind, name, polarity = found
    return f"{'' if polarity else 'NOT '}{kind} {name}"


if __name__ == "__main__":
    main()
