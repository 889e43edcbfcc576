#!/usr/bin/env python3
"""Clock gates to enables"""

# A register on the gated clock of a kit clock gate takes its data at the
# edge of the gate's own clock at which the latched enable (ENA or SE) is
# high. The latch holds the enable through the phase in which the clock can
# rise, so the register is an enable flip-flop on that clock.

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def main():
    source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]

    # Find every bit in use, to name new ones above it
    used = [0]
    for cell in cells.values():
        for bits in cell["connections"].values():
            used += [bit for bit in bits if isinstance(bit, int)]
    for net in module["netnames"].values():
        used += [bit for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(used) + 1

    # Collect the gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
        del cells[name]
    print(f"ungate: {len(gates)} clock gates in {top}")

    # Make each register on a gated clock an enable flip-flop
    count = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        for pin, bits in list(pins.items()):
            if not any(bit in gates for bit in bits):
                continue
            if pin != "CLK" or cell["type"] not in ("$dff", "$dffe"):
                sys.exit(f"ungate: {cell['type']} {name} reads a gated clock at {pin}")
            _, clock, enable, scan = gates[bits[0]]
            open_bit = next_bit
            next_bit += 1
            cells[f"{name}$ungate_or"] = binary("$or", enable, scan, open_bit)
            if cell["type"] == "$dffe":
                own = pins["EN"][0]
                if cell["parameters"]["EN_POLARITY"] not in (1, "1", "00000000000000000000000000000001"):
                    sys.exit(f"ungate: {name} has an active-low enable")
                both = next_bit
                next_bit += 1
                cells[f"{name}$ungate_and"] = binary("$and", own, open_bit, both)
                open_bit = both
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"] = {"CLK": "input", "EN": "input", "D": "input", "Q": "output"}
            pins["CLK"] = [clock]
            pins["EN"] = [open_bit]
            count += 1

    design["modules"].pop(GATE, None)
    print(f"ungate: {count} registers now take an enable")
    with open(target, "w") as handle:
        json.dump(design, handle)


def binary(kind, a, b, y):
    return {
        "hide_name": 1,
        "type": kind,
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }


if __name__ == "__main__":
    main()
