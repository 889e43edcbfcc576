#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_reset_x import read_ports, write_cells

# Cells that a chain passes
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"(CK)?INV")
TOKENS = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def expression(tokens, position, module):
    """Bits of a connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = expression(tokens, position, module)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    name = token.lstrip("\\")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    width = module.widths.get(name, 1)
    if width > 1:
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)], position
    return [name], position


def read_netlist(path):
    """Modules of a structural netlist: instances, their pins' nets and each net's loads."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKENS.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1].lstrip("\\"))
        elif module is None:
            pass
        elif head in ("input", "output", "inout", "wire"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    module.widths[name.lstrip("\\")] = width
        elif head == "assign":
            equals = statement.index("=")
            left, _ = expression(statement, 1, module)
            right, _ = expression(statement, equals + 1, module)
            for target, source in zip(left, right):
                module.alias[target] = source
        elif len(statement) > 2:
            master, name = statement[0], statement[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                bits, position = expression(statement, position + 3, module)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if position < len(statement) and statement[position] == ",":
                    position += 1
            module.instances[name] = (master, pins)
        statement = []
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                module.loads.setdefault(module.net(net), []).append((name, pin))
    return modules


def successors(module, net, blocks, outputs, seen):
    """Scan inputs reached from a net through buffers and inverters, with their inversion."""
    found = []
    stack = [(module.net(net), 0)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inverted))
        for name, pin in module.loads.get(net, []):
            master, pins = module.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif master in blocks and pin.startswith("scan_in"):
                found.append(("block", (name, pin), inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                stack.append((module.net(pins["Y"]), inverted ^ bool(INVERTER.match(master))))
    return found


def trace(module, chain, blocks):
    """Length and inversion of one chain, from scan_in to scan_out."""
    start = f"scan_in[{chain}]" if f"scan_in[{chain}]" in module.loads or module.widths.get("scan_in", 1) > 1 else "scan_in"
    count = module.widths.get("scan_out", 1)
    outputs = {module.net(f"scan_out[{bit}]" if count > 1 else "scan_out"): f"scan_out[{bit}]" if count > 1 else "scan_out"
               for bit in range(count)}
    net, length, inverted, seen = start, 0, 0, set()
    visited = set()
    while True:
        found = successors(module, net, blocks, outputs, seen)
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise RuntimeError(f"chain {chain} of {module.name}: net {net} leads to {where}")
        kind, name, parity = found[0]
        inverted ^= parity
        if kind == "port":
            if name != f"scan_out[{chain}]" and name != "scan_out":
                raise RuntimeError(f"chain {chain} of {module.name} ends at {name}")
            return length, inverted
        if name in visited:
            raise RuntimeError(f"chain {chain} of {module.name} loops at {name}")
        visited.add(name)
        if kind == "flop":
            master, pins = module.instances[name]
            length += 1
            inverted ^= 1
            net = pins["QN"]
        else:
            instance, pin = name
            master, pins = module.instances[instance]
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            block_length, block_inverted = blocks[master][index]
            length += block_length
            inverted ^= block_inverted
            net = pins[f"scan_out[{index}]"]


def write_bench(path, top, ports, chains, cycles, pattern_file):
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]

    # Hold shift mode and every other input low
    # scan_in stays unknown until the pattern starts, so that the edge before
    # it shifts in no known bit.
    for name, (direction, size) in ports.items():
        if direction != "input":
            continue
        value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "hresetn") else "'x" if name == "scan_in" else "'0"
        declaration = f"reg [{size - 1}:0] {name}" if size > 1 else f"reg {name}"
        lines.append(f"    {declaration} = {value};")
    for name, (direction, size) in ports.items():
        if direction == "output":
            lines.append(f"    wire [{size - 1}:0] {name};" if size > 1 else f"    wire {name};")
    lines.append("")

    # Drive every clock port from one shift clock
    lines.append("    reg shift_clock = 1'b0;")
    lines.append("    always #5 shift_clock = ~shift_clock;")
    for clock in ("clk", "hclk"):
        if clock in ports:
            lines.append(f"    always @(*) {clock} = shift_clock;")
    lines.append("")
    connections = ",\n".join(f"        .{name}({name})" for name in ports)
    lines += [f"    {top} dut (", connections, "    );", ""]

    # Apply a pattern word before each rising edge and record scan_out after it
    lines += [f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "    integer cycle;",
              "    initial begin",
              f"        $readmemb(\"{pattern_file}\", pattern);",
              f"        $display(\"shifting %0d cycles through {width} chains\", {cycles});",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            @(negedge shift_clock);",
              "            scan_in = pattern[cycle];",
              "            @(posedge shift_clock);",
              "            #2;",
              "            $display(\"SHIFT %0d %b\", cycle + 1, scan_out);",
              "            if (cycle % 1000 == 999) begin",
              "                $display(\"shifted %0d cycles\", cycle + 1);",
              "            end",
              "        end",
              "        $display(\"SHIFT_DONE\");",
              "        $finish;",
              "    end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def netlist_from_def(args, out):
    """A netlist written from the placed DEF, where the flow left none."""
    command = os.environ.get("OPENROAD", "openroad")
    netlist = out / f"{args.top}.from_def.v"
    script = out / "write_netlist.tcl"
    lines = [f"read_lef {lef}" for lef in args.lefs] + [f"read_def {args.def_file}",
                                                        f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    print(f"== writing {netlist} from {args.def_file}", flush=True)
    status = subprocess.run([*shlex.split(command), "-exit", "-no_splash", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        raise RuntimeError(f"cannot run: no netlist could be written from {args.def_file}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
    parser.add_argument("--def", dest="def_file", help="placed DEF, read when the netlist is missing")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, default=64, help="bits compared on each chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    try:
        command = os.environ.get("CHECK_SIMULATE_NETLIST")
        if not command:
            raise RuntimeError("cannot run: CHECK_SIMULATE_NETLIST names no simulator")
        netlist = Path(args.netlist)
        if not netlist.is_file():
            if not (args.def_file and Path(args.def_file).is_file()):
                raise RuntimeError(f"cannot run: neither {args.netlist} nor a placed DEF exists")
            netlist = netlist_from_def(args, out)
        missing = [file for file in [block.partition("=")[2] for block in args.block] + args.models
                   if not Path(file).is_file()]
        if missing or not Path(args.cells).is_dir():
            raise RuntimeError(f"cannot run: missing {' '.join(missing) or args.cells}")

        # Trace each block's chains, then the level's
        blocks = {}
        for block in args.block:
            name, _, path = block.partition("=")
            print(f"== tracing the chains of {name} in {path}", flush=True)
            module = read_netlist(path)[name]
            count = module.widths.get("scan_in", 1)
            blocks[name] = [trace(module, chain, {}) for chain in range(count)]
            for chain, (length, inverted) in enumerate(blocks[name]):
                print(f"   {name} chain {chain}: {length} flip-flops{', inverting' if inverted else ''}")
        print(f"== tracing the chains of {args.top} in {netlist}", flush=True)
        module = read_netlist(netlist)[args.top]
        count = module.widths.get("scan_in", 0)
        if count == 0:
            raise RuntimeError(f"cannot run: {args.top} has no scan_in port")
        chains = [trace(module, chain, blocks) for chain in range(count)]
        for chain, (length, inverted) in enumerate(chains):
            print(f"   chain {chain}: {length} flip-flops{', inverting' if inverted else ''}")
            print(f"FIGURE scan_chain_{chain}_length {length}")

        # Draw random words for the longest chain and the compared bits
        cycles = max(length for length, _ in chains) + args.pattern
        generator = random.Random(args.seed)
        words = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
        pattern_file = out / "pattern.mem"
        pattern_file.write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in words))

        # Simulate the shift
        files = write_cells(out / "cells", args.cells) + args.models + [block.partition("=")[2] for block in args.block]
        bench = out / "scan_shift_bench.v"
        write_bench(bench, args.top, read_ports(netlist, args.top), chains, cycles, pattern_file.resolve())
        listing = out / "files.f"
        listing.write_text("\n".join(str(Path(file).resolve()) for file in files + [netlist, bench]) + "\n")
        words_of_command = [word.replace("{top}", "scan_shift_bench").replace("{files}", str(listing.resolve()))
                            for word in shlex.split(command)]
        log = out / "sim.log"
        print(f"== shifting {cycles} cycles, log in {log}", flush=True)
        with open(log, "w") as stream:
            process = subprocess.Popen(words_of_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       cwd=out, text=True, errors="replace")
            for line in process.stdout:
                stream.write(line)
                if line.startswith(("shifting", "shifted")):
                    print(f"   {line.rstrip()}", flush=True)
            status = process.wait()
        samples = {}
        done = False
        for line in log.read_text(errors="replace").splitlines():
            match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line)
            if match:
                samples[int(match.group(1))] = match.group(2)[::-1]
            done = done or line == "SHIFT_DONE"
        if status != 0 or not done:
            raise RuntimeError(f"cannot run: the simulator stopped (exit {status}) before the end, see {log}")
    except RuntimeError as error:
        print(f"FAIL: {error}")
        print(f"{passed} passed, 1 failed")
        return 1

    # Compare each chain's output
    # A chain stays unknown for exactly its length and then gives the pattern
    # back, inverted where it has an odd number of inversions (every scan
    # flip-flop drives the next from QN).
    for chain, (length, inverted) in enumerate(chains):
        early = [cycle for cycle in range(1, length) if samples[cycle][chain] in "01"]
        wrong = []
        for cycle in range(length, cycles + 1):
            expected = words[cycle - length][chain] ^ inverted
            if samples[cycle][chain] != str(expected):
                wrong.append(cycle)
        if early:
            print(f"FAIL chain {chain}: scan_out known after {early[0]} shifts, before its {length} flip-flops")
            failed += 1
        elif wrong:
            print(f"FAIL chain {chain}: {len(wrong)} of {cycles - length + 1} bits differ, the first after shift {wrong[0]}")
            failed += 1
        else:
            print(f"ok   chain {chain}: {cycles - length + 1} bits out after exactly {length} shifts")
            passed += 1
    print(f"FIGURE scan_chains_passed {passed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
