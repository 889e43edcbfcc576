#!/usr/bin/env python3
# Reset check in four states

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Clocks (ns), resets, inputs held high and control outputs of each level
LEVELS = {
    "anemone_lra": {
        "clocks": {"clk": 1.0, "hclk": 2.5},
        "resets": {"rst_n": "clk", "hresetn": "hclk"},
        "high": ["res_ready", "hready"],
        "outputs": {"mat_ready": "clk", "res_valid": "clk", "res_last": "clk", "hreadyout": "hclk", "hresp": "hclk"},
    },
    "lra_tile": {
        "clocks": {"clk": 1.0},
        "resets": {"rst_n": "clk"},
        "high": ["out_ready"],
        "outputs": {"in_ready": "clk", "out_valid": "clk"},
    },
}

FLAVORS = ["R", "L", "SL"]
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def read_ports(path, top):
    """Direction and width of each port of module top, from ANSI RTL or a netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise RuntimeError(f"module {top} is not in {path}")
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)"
    for direction, high, low, names in re.findall(pattern, match.group(1)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            if re.fullmatch(r"\w+", name):
                ports[name] = (direction, width)
    return ports


def write_bench(path, top, ports, level, cycles):
    clocks, resets = level["clocks"], level["resets"]
    lines = ["`timescale 1ns/1ps", "", "module reset_x_bench;", ""]

    # Hold every input at a known value
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        declaration = f"reg [{width - 1}:0] {name}" if width > 1 else f"reg {name}"
        value = "1'b1" if name in level["high"] or name in resets else "'0"
        lines.append(f"    {declaration} = {value};")
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"    wire [{width - 1}:0] {name};" if width > 1 else f"    wire {name};")
    lines.append("")
    for clock, period in clocks.items():
        lines.append(f"    always #{period / 2:g} {clock} = ~{clock};")
    lines.append("")
    connections = ",\n".join(f"        .{name}({name})" for name in ports)
    lines += [f"    {top} dut (", connections, "    );", ""]

    # Sample the control outputs on the falling edge of their clock
    lines += ["    integer samples = 0;", "    integer unknown = 0;"]
    for clock in clocks:
        lines.append(f"    reg checking_{clock} = 1'b0;")
    for name, clock in level["outputs"].items():
        lines += [f"    integer unknown_{name} = 0;",
                  f"    always @(negedge {clock}) begin",
                  f"        if (checking_{clock}) begin",
                  "            samples = samples + 1;",
                  f"            if ((^{name}) === 1'bx) begin",
                  "                unknown = unknown + 1;",
                  f"                unknown_{name} = unknown_{name} + 1;",
                  "                if (unknown <= 10) begin",
                  f"                    $display(\"X on {name} at %0t ps\", $time);",
                  "                end",
                  "            end",
                  "        end",
                  "    end"]
    lines.append("")

    # Assert both resets, release them, then pulse each alone
    # Sampling starts at the fourth edge of each clock, since no register is
    # known before a reset edge has passed.
    lines += ["    initial begin"]
    for reset in resets:
        lines.append(f"        {reset} = 1'b0;")
    for clock in clocks:
        lines.append(f"        fork repeat (4) @(posedge {clock}); join")
        lines.append(f"        checking_{clock} = 1'b1;")
    lines.append(f"        $display(\"resets asserted, sampling {len(level['outputs'])} outputs\");")
    lines.append("        repeat (20) @(posedge clk);")
    for reset, clock in resets.items():
        lines.append(f"        @(negedge {clock}) {reset} = 1'b1;")
    lines.append("        $display(\"resets released at %0t ps\", $time);")
    lines.append(f"        repeat ({cycles // 2}) @(posedge clk);")
    for reset, clock in resets.items():
        lines += [f"        #0.3 {reset} = 1'b0;",
                  f"        $display(\"{reset} asserted alone at %0t ps\", $time);",
                  f"        repeat (5) @(posedge {clock});",
                  f"        @(negedge {clock}) {reset} = 1'b1;",
                  "        repeat (40) @(posedge clk);"]
    lines.append(f"        repeat ({cycles // 2}) @(posedge clk);")
    for name in level["outputs"]:
        lines.append(f"        $display(\"X samples of {name}: %0d\", unknown_{name});")
    lines += ["        $display(\"RESET_X %0d unknown of %0d samples\", unknown, samples);",
              "        $finish;",
              "    end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_cells(folder, cells_dir):
    """The kit's cell models, copied once for each threshold flavor."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavor in FLAVORS:
        target = folder / f"cells_{flavor}.v"
        with open(target, "w") as out:
            for name in CELL_FILES:
                text = (Path(cells_dir) / name).read_text()
                text = re.sub(r"(\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", text)
                # Give the registers 20 ps from clock to output. Without
                # their timing, a register behind a clock gate or buffer
                # would otherwise take the value that its neighbour has just
                # clocked in.
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", text)
                out.write(text)
                out.write("\n")
        files.append(str(target))
    return files


def simulate(command, name, top, files, folder, level, cycles):
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "reset_x_bench.v"
    write_bench(bench, top, read_ports(files[-1], top), level, cycles)
    listing = folder / "files.f"
    listing.write_text("\n".join(str(Path(file).resolve()) for file in files + [str(bench)]) + "\n")
    words = [word.replace("{top}", "reset_x_bench").replace("{files}", str(listing.resolve())) for word in shlex.split(command)]
    log = folder / "sim.log"
    print(f"== {name}: simulating {len(files)} files, log in {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, cwd=folder).returncode
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("X on", "X samples", "resets ", "rst_n ", "hresetn ")):
            print(f"   {line}")
    result = re.search(r"RESET_X (\d+) unknown of (\d+) samples", text)
    if status != 0 or not result:
        print(f"FAIL {name}: the simulator stopped (exit {status}) before the end of the bench")
        print("\n".join("   " + line for line in text.splitlines()[-15:]))
        return False
    unknown, samples = int(result.group(1)), int(result.group(2))
    print(f"FIGURE reset_x_unknown_{name} {unknown}")
    if unknown or not samples:
        print(f"FAIL {name}: {unknown} of {samples} samples of the control outputs are X")
        return False
    print(f"ok   {name}: {samples} samples, none X")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl", nargs="+", default=[], help="the level's RTL, top module last")
    parser.add_argument("--models", nargs="*", default=[], help="models that the RTL run needs")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--netlist-models", nargs="*", default=[], help="models and blocks that the netlist run needs")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=300)
    args = parser.parse_args()

    level = LEVELS[args.top]
    out = Path(args.out)
    runs = []
    if args.rtl:
        runs.append(("rtl", "CHECK_SIMULATE", args.models + args.rtl))
    if args.netlist:
        runs.append(("netlist", "CHECK_SIMULATE_NETLIST", args.netlist_models + [args.netlist]))
    passed = failed = 0
    for name, variable, files in runs:
        command = os.environ.get(variable)
        missing = [file for file in files if not Path(file).is_file()]
        if not command:
            print(f"FAIL {name}: cannot run: {variable} names no simulator")
            failed += 1
            continue
        if missing or (name == "netlist" and not (args.cells and Path(args.cells).is_dir())):
            print(f"FAIL {name}: cannot run: missing {' '.join(missing) or args.cells}")
            failed += 1
            continue
        if name == "netlist":
            files = write_cells(out / "cells", args.cells) + files
        if simulate(command, name, args.top, files, out / name, level, args.cycles):
            passed += 1
        else:
            failed += 1
    if not runs:
        print("FAIL: cannot run: neither RTL nor a netlist was given")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
