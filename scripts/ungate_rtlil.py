# -----------------------------------------------------------------------------
# ungate_rtlil.py : clock gates of a flattened miter turned into enables
# -----------------------------------------------------------------------------
# python3 scripts/ungate_rtlil.py IN.il OUT.il TOP CELL
#
# Reads the flattened RTLIL module TOP, in which each integrated clock gate is a
# black-box cell of type CELL with the ports CLK, GATE, SCE and GCLK. Every
# register clocked by a GCLK is clocked by that gate's CLK instead, with the
# gate's GATE as its clock enable, and the gate cells are removed. A latch
# gate passes the clock edge exactly when GATE was high in the cycle before
# it, which is what a clock enable samples. SCE must be the constant 0 (scan
# shift off); any other value, a register type that this script does not
# know, or a gate whose output drives anything but register clocks stops the
# script with exit 1.

import re
import sys

CLK, GATE, SCE, GCLK, EN = "\\CLK", "\\GATE", "\\SCE", "\\GCLK", "\\EN"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
         "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}


def fail(message):
    sys.exit(f"ungate: {message}")


def parse_cells(lines):
    """Start, end, type, name, parameters and connections of each cell."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)cell (\S+) (\S+)\s*$", lines[index])
        if not match:
            index += 1
            continue
        start = index
        kind, name = match.group(2), match.group(3)
        ports, params = {}, {}
        index += 1
        while not re.match(r"^\s*end\s*$", lines[index]):
            connect = re.match(r"^\s*connect (\S+) (.+?)\s*$", lines[index])
            param = re.match(r"^\s*parameter (\S+) (.+?)\s*$", lines[index])
            if connect:
                ports[connect.group(1)] = connect.group(2)
            elif param:
                params[param.group(1)] = param.group(2)
            index += 1
        cells.append({"start": start, "end": index, "type": kind, "name": name,
                      "ports": ports, "params": params, "indent": match.group(1)})
        index += 1
    return cells


def main():
    if len(sys.argv) != 5:
        fail("usage: ungate_rtlil.py IN.il OUT.il TOP CELL")
    source, target = sys.argv[1], sys.argv[2]
    top, gate_type = "\\" + sys.argv[3], "\\" + sys.argv[4]
    with open(source) as handle:
        lines = handle.read().split("\n")
    starts = [i for i, line in enumerate(lines) if line == f"module {top}"]
    if len(starts) != 1:
        fail(f"{source} holds {len(starts)} modules named {top}")
    first = starts[0]
    last = next(i for i in range(first, len(lines)) if lines[i] == "end")
    if any(line.lstrip().startswith("cell ") and not line.startswith("  cell ")
           for line in lines[first:last]):
        fail(f"{top} is not flattened into one level")

    cells = [cell for cell in parse_cells(lines) if first < cell["start"] < last]
    gates = {}
    for cell in cells:
        if cell["type"] != gate_type:
            continue
        ports = cell["ports"]
        for port in ("\\CLK", "\\GATE", "\\SCE", "\\GCLK"):
            if port not in ports:
                fail(f"gate {cell['name']} has no {port} connection")
        if ports["\\SCE"] not in ("1'0", "1'b0"):
            fail(f"gate {cell['name']} has SCE {ports[SCE]}, not the constant 0")
        if ports["\\GCLK"] in gates:
            fail(f"two gates drive {ports[GCLK]}")
        gates[ports["\\GCLK"]] = cell
    if not gates:
        fail(f"no cell of type {gate_type}")

    # Every other use of a gated clock would lose its meaning
    uses = {gclk: 0 for gclk in gates}
    replace = {}
    extra_lines = []
    serial = 0
    for cell in cells:
        if cell["type"] == gate_type:
            continue
        for port, signal in cell["ports"].items():
            if signal not in gates:
                continue
            if port != "\\CLK" or cell["type"] not in FLOPS:
                fail(f"gated clock {signal} reaches port {port} of {cell['type']} {cell['name']}")
            uses[signal] += 1
            gate = gates[signal]
            if cell["params"].get("\\CLK_POLARITY") not in ("1", "1'1"):
                fail(f"register {cell['name']} takes the falling edge of a gated clock")
            ports = dict(cell["ports"])
            params = dict(cell["params"])
            ports["\\CLK"] = gate["ports"]["\\CLK"]
            enable = gate["ports"]["\\GATE"]
            if "\\EN" in ports:
                if params.get("\\EN_POLARITY") not in ("1", "1'1"):
                    fail(f"register {cell['name']} has a low-active enable")
                serial += 1
                wire = f"$ungate$and${serial}"
                indent = cell["indent"]
                extra_lines += [f"{indent}wire {wire}",
                                f"{indent}cell $and $ungate$andcell${serial}",
                                f"{indent}  parameter \\A_SIGNED 0",
                                f"{indent}  parameter \\A_WIDTH 1",
                                f"{indent}  parameter \\B_SIGNED 0",
                                f"{indent}  parameter \\B_WIDTH 1",
                                f"{indent}  parameter \\Y_WIDTH 1",
                                f"{indent}  connect \\A {ports[EN]}",
                                f"{indent}  connect \\B {enable}",
                                f"{indent}  connect \\Y {wire}",
                                f"{indent}end"]
                enable = wire
            ports["\\EN"] = enable
            params["\\EN_POLARITY"] = "1"
            indent = cell["indent"]
            text = [f"{indent}cell {FLOPS[cell['type']]} {cell['name']}"]
            text += [f"{indent}  parameter {key} {value}" for key, value in params.items()]
            text += [f"{indent}  connect {key} {value}" for key, value in ports.items()]
            text.append(f"{indent}end")
            replace[cell["start"]] = (cell["end"], text)
    for gclk, count in uses.items():
        if count == 0:
            fail(f"gated clock {gclk} drives no register")
    for gate in gates.values():
        replace[gate["start"]] = (gate["end"], [])

    output = []
    index = 0
    end_of_module = last
    while index < len(lines):
        if index == end_of_module:
            output += extra_lines
        if index in replace:
            end, text = replace[index]
            # Drop the attribute lines that belong to a removed cell
            while output and re.match(r"^\s*attribute ", output[-1]) and not text:
                output.pop()
            output += text
            index = end + 1
            continue
        output.append(lines[index])
        index += 1
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"ungate: {len(gates)} gates, {sum(uses.values())} registers given enables, "
          f"{serial} enables joined")


if __name__ == "__main__":
    main()
