#!/usr/bin/env python3
"""Registers that may differ between the tiles"""

# Each line of a relation names a register of both tiles, whose copy in the
# mutant then takes an input of its own. Every other register stays shared.
#
#   while REGISTER GUARD FIRST LAST
#       The copies are assumed equal while a bit FIRST to LAST of GUARD is
#       set, and their next values are compared only where such a next bit
#       is set.
#   ahead REGISTER
#       The mutant's copy is clocked at the falling edge, so it already holds
#       in the second half of a cycle the value that the unchanged copy takes
#       at the next rising edge. It is assumed equal to that next value, and
#       the next values and clocks of the two copies are not compared.

import json
import re
import sys

WHILE = re.compile(r"^while\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)$")
AHEAD = re.compile(r"^ahead\s+(\S+)$")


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
            match = WHILE.match(text) or AHEAD.match(text)
            if not match:
                sys.exit(f"relate: {relation}:{number}: no rule in '{text}'")
            rules.append(match.groups())
    if not rules:
        sys.exit(f"relate: {relation} names no register")

    fold_names(gold, gate)
    fold_names(gate, gold)

    for rule in rules:
        register = rule[0]
        for module in (gold, gate):
            for name in (register + ".q", register + ".d"):
                if name not in module["ports"]:
                    sys.exit(f"relate: no register port {name}")
            if not read_bits(module) & set(module["ports"][register + ".q"]["bits"]):
                sys.exit(f"relate: {register}.q drives nothing, so another name of the register does")
            for name in other_names(module, register):
                if read_bits(module) & set(module["ports"][name + ".q"]["bits"]):
                    sys.exit(f"relate: {name}.q, another name of {register}, drives logic")

        # Give the mutant's copy an input of its own
        width = len(gold["ports"][register + ".q"]["bits"])
        own = register + ".mutant"
        mutant_bits = fresh(gold, width)
        add_port(gold, own, "input", mutant_bits)
        rename_port(gate, register + ".q", own)
        add_port(gate, register + ".q", "input", fresh(gate, width))

        if len(rule) == 1:
            ahead(gold, gate, register, mutant_bits)
            print(f"relate: {register} of the mutant is half a cycle ahead")
        else:
            guard, first, last = rule[1], int(rule[2]), int(rule[3])
            guarded(gold, gate, register, mutant_bits, guard, first, last)
            print(f"relate: {register} may differ while {guard}[{first}:{last}] is clear")

    for module in (gold, gate):
        module.pop("_next_bit", None)
    with open(target, "w") as handle:
        json.dump(design, handle)


def fold_names(module, other):
    # Another name of a register that only this tile has, such as an array
    # of registers that the other tile clocks apart, gets register ports of
    # its own, and may be the one that drives the logic. Its readers move
    # to the ports of the register that both tiles name.
    owners = {}
    for name, port in module["ports"].items():
        if name.endswith(".d") and port["direction"] == "output" and name in other["ports"]:
            for position, bit in enumerate(port["bits"]):
                owners.setdefault(bit, (name[:-2], position))
    swap = {}
    lonely = [name[:-2] for name, port in module["ports"].items()
              if name.endswith(".d") and port["direction"] == "output" and name not in other["ports"]
              and name[:-2] + ".q" in module["ports"]]
    for name in lonely:
        next_bits = module["ports"][name + ".d"]["bits"]
        bits = module["ports"][name + ".q"]["bits"]
        for position, bit in enumerate(next_bits):
            if bit not in owners:
                sys.exit(f"relate: {name} has no register of both tiles behind bit {position}")
            owner, index = owners[bit]
            swap[bits[position]] = module["ports"][owner + ".q"]["bits"][index]
        for suffix in (".q", ".d", ".c"):
            module["ports"].pop(name + suffix, None)
            module["netnames"].pop(name + suffix, None)
        print(f"relate: {name} is read through the registers that both tiles name")
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [swap.get(bit, bit) for bit in bits]
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [swap.get(bit, bit) for bit in port["bits"]]


def other_names(module, register):
    value = set(module["ports"][register + ".d"]["bits"])
    return [name[:-2] for name, port in module["ports"].items()
            if name.endswith(".d") and name != register + ".d" and port["direction"] == "output"
            and value & set(port["bits"]) and name[:-2] + ".q" in module["ports"]]


def aliases(module, register):
    ports = module["ports"]
    found = []
    for name, port in ports.items():
        other = name[:-2]
        if (name.endswith(".d") and other != register and port["direction"] == "output"
                and port["bits"] == ports[register + ".d"]["bits"]
                and ports.get(other + ".c", {}).get("bits") == ports[register + ".c"]["bits"]
                and other + ".q" in ports):
            found.append(other)
    return found


def read_bits(module):
    bits = set()
    for cell in module["cells"].values():
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                bits.update(bit for bit in pin_bits if isinstance(bit, int))
    return bits


def guarded(gold, gate, register, mutant_bits, guard, first, last):
    width = len(mutant_bits)
    for module in (gold, gate):
        for name in (guard + ".q", guard + ".d"):
            if name not in module["ports"]:
                sys.exit(f"relate: no register port {name}")
        if last < first or last >= len(module["ports"][guard + ".q"]["bits"]):
            sys.exit(f"relate: bits {first} to {last} lie outside {guard}")

    # Tie the other names of the guard to it. Exposing the registers gives
    # each name of a flip-flop an input of its own, and the logic may read
    # any of them. Names with one next value and one clock hold one value
    # from the first edge on.
    guard_bits = gold["ports"][guard + ".q"]["bits"]
    for name in aliases(gold, guard):
        alias_bits = gold["ports"][name + ".q"]["bits"]
        tied = fresh(gold, 1)
        add_cell(gold, "$eq", {"A": guard_bits, "B": alias_bits, "Y": tied})
        assume_implied(gold, ["1"], tied)
        print(f"relate: {name} is taken as equal to the guard {guard}")

    # Assume both copies equal while the guard is set
    now = any_bit(gold, gold["ports"][guard + ".q"]["bits"][first:last + 1])
    same = fresh(gold, 1)
    add_cell(gold, "$eq", {"A": gold["ports"][register + ".q"]["bits"], "B": mutant_bits, "Y": same})
    assume_implied(gold, now, same)

    # Compare the next values only under the next guard
    for module in (gold, gate):
        after = any_bit(module, module["ports"][guard + ".d"]["bits"][first:last + 1])
        value = module["ports"][register + ".d"]["bits"]
        masked = fresh(module, width)
        add_cell(module, "$mux", {"A": ["0"] * width, "B": value, "S": after, "Y": masked})
        replace_outputs(module, value, masked)
        module["netnames"][register + ".unmasked"] = {"hide_name": 0, "bits": value, "attributes": {}}


def ahead(gold, gate, register, mutant_bits):
    # Assume the mutant's copy equal to the next value of the unchanged one
    same = fresh(gold, 1)
    add_cell(gold, "$eq", {"A": gold["ports"][register + ".d"]["bits"], "B": mutant_bits, "Y": same})
    assume_implied(gold, ["1"], same)

    # Find every name of the register by its next value
    names = {register}
    for module in (gold, gate):
        names.update(other_names(module, register))

    # Drop the next values and the clocks of both copies from the compare.
    # A name that only one tile gives its own ports, because the other
    # clocks its bits apart, gets free and constant ports in the other.
    widths = {}
    for module in (gold, gate):
        for name in names:
            for suffix in (".q", ".d", ".c"):
                if name + suffix in module["ports"]:
                    widths[name + suffix] = len(module["ports"][name + suffix]["bits"])
    for module in (gold, gate):
        value = module["ports"][register + ".d"]["bits"]
        replace_outputs(module, value, ["0"] * len(value))
        for name in names:
            for suffix in (".q", ".d", ".c"):
                port = name + suffix
                if port not in widths:
                    continue
                if suffix == ".q":
                    if port not in module["ports"]:
                        add_port(module, port, "input", fresh(module, widths[port]))
                elif name == register or port not in module["ports"]:
                    add_port(module, port, "output", ["0"] * widths[port])
                else:
                    module["ports"][port]["bits"] = ["0"] * widths[port]
                    module["netnames"].pop(port, None)


def assume_implied(module, condition, claim):
    free = fresh(module, 1)
    add_cell(module, "$not", {"A": condition, "Y": free})
    holds = fresh(module, 1)
    add_cell(module, "$or", {"A": free, "B": claim, "Y": holds})
    add_cell(module, "$assume", {"A": holds, "EN": ["1"]})


def replace_outputs(module, old, new):
    # Other names of the register, such as a wire of the invariant or an
    # array of registers, have next-value ports of their own on its bits
    swap = dict(zip(old, new))
    for name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit in swap for bit in port["bits"]):
            port["bits"] = [swap.get(bit, bit) for bit in port["bits"]]
            module["netnames"][name]["bits"] = port["bits"]


def fresh(module, width):
    if "_next_bit" not in module:
        used = [1]
        for cell in module["cells"].values():
            for bits in cell["connections"].values():
                used += [bit for bit in bits if isinstance(bit, int)]
        for net in module["netnames"].values():
            used += [bit for bit in net["bits"] if isinstance(bit, int)]
        module["_next_bit"] = max(used) + 1
    top = module["_next_bit"]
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
    parameters = {}
    if kind == "$mux":
        parameters["WIDTH"] = len(pins["Y"])
    elif kind != "$assume":
        for pin in ("A", "B", "Y"):
            if pin in pins:
                parameters[pin + "_WIDTH"] = len(pins[pin])
                if pin != "Y":
                    parameters[pin + "_SIGNED"] = 0
    directions = {pin: ("output" if pin == "Y" else "input") for pin in pins}
    name = f"$relate${len(module['cells'])}"
    module["cells"][name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                             "port_directions": directions, "connections": pins}


if __name__ == "__main__":
    main()
