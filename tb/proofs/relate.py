#!/usr/bin/env python3
"""Registers that may differ between the tiles"""

# A relation line names a register of both tiles, a guard register and a
# range of its bits. The mutant's copy of the register takes an input of its
# own, the two copies are assumed equal while a guard bit is set, and the
# next values are compared only where a next guard bit is set. Every other
# register stays shared.

import json
import re
import sys

LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)$")


def main():
    source, relation, target = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)
    gold = design["modules"]["gold"]
    gate = design["modules"]["gate"]

    # Read the relation
    rules = []
    with open(relation) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"relate: {relation}:{number}: no register, guard and bit range in '{text}'")
            rules.append((match[1], match[2], int(match[3]), int(match[4])))
    if not rules:
        sys.exit(f"relate: {relation} names no register")

    for register, guard, first, last in rules:
        for module in (gold, gate):
            for name in (register + ".q", register + ".d", guard + ".q", guard + ".d"):
                if name not in module["ports"]:
                    sys.exit(f"relate: no register port {name}")
            if last < first or last >= len(module["ports"][guard + ".q"]["bits"]):
                sys.exit(f"relate: bits {first} to {last} lie outside {guard}")

        # Give the mutant's copy an input of its own
        width = len(gold["ports"][register + ".q"]["bits"])
        own = register + ".mutant"
        mutant_bits = fresh(gold, width)
        add_port(gold, own, "input", mutant_bits)
        rename_port(gate, register + ".q", own)
        add_port(gate, register + ".q", "input", fresh(gate, width))

        # Assume both copies equal while the guard is set
        now = any_bit(gold, gold["ports"][guard + ".q"]["bits"][first:last + 1])
        same = fresh(gold, 1)
        add_cell(gold, "$eq", {"A": gold["ports"][register + ".q"]["bits"], "B": mutant_bits, "Y": same})
        free = fresh(gold, 1)
        add_cell(gold, "$not", {"A": now, "Y": free})
        holds = fresh(gold, 1)
        add_cell(gold, "$or", {"A": free, "B": same, "Y": holds})
        add_cell(gold, "$assume", {"A": holds, "EN": ["1"]})

        # Compare the next values only under the next guard
        for module in (gold, gate):
            after = any_bit(module, module["ports"][guard + ".d"]["bits"][first:last + 1])
            value = module["ports"][register + ".d"]["bits"]
            masked = fresh(module, width)
            add_cell(module, "$mux", {"A": ["0"] * width, "B": value, "S": after, "Y": masked})
            # Another name of the register, such as a wire of the invariant,
            # has a next-value port of its own on the same bits
            for name, port in module["ports"].items():
                if port["direction"] == "output" and port["bits"] == value:
                    port["bits"] = masked
                    module["netnames"][name]["bits"] = masked
            module["netnames"][register + ".unmasked"] = {"hide_name": 0, "bits": value, "attributes": {}}
        print(f"relate: {register} may differ while {guard}[{first}:{last}] is clear")

    for module in (gold, gate):
        module.pop("_next_bit", None)
    with open(target, "w") as handle:
        json.dump(design, handle)


def fresh(module, width):
    top = module.setdefault("_next_bit", 1 + max(
        [bit for cell in module["cells"].values() for bits in cell["connections"].values()
         for bit in bits if isinstance(bit, int)]
        + [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        + [1]))
    module["_next_bit"] = top + width
    return list(range(top, top + width))


def add_port(module, name, direction, bits):
    module["ports"][name] = {"direction": direction, "bits": bits}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def rename_port(module, old, new):
    module["ports"][new] = module["ports"].pop(old)
    module["netnames"][new] = module["netnames"].pop(old)


def any_bit(module, bits):
    out = fresh(module, 1)
    add_cell(module, "$reduce_or", {"A": bits, "Y": out})
    return out


def add_cell(module, kind, pins):
    widths = {pin: len(bits) for pin, bits in pins.items()}
    parameters = {}
    if kind == "$mux":
        parameters["WIDTH"] = widths["Y"]
    elif kind != "$assume":
        for pin in ("A", "B", "Y"):
            if pin in pins:
                parameters[pin + "_WIDTH"] = widths[pin]
                if pin != "Y":
                    parameters[pin + "_SIGNED"] = 0
    directions = {pin: ("output" if pin == "Y" else "input") for pin in pins}
    name = f"$relate${len(module['cells'])}"
    module["cells"][name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                             "port_directions": directions, "connections": pins}


if __name__ == "__main__":
    main()
