#!/usr/bin/env python3
# Clock trunk of the top as a chain of buffers on ideal straight wires

import argparse
import itertools
import os
import pathlib
import subprocess

# Wire of M7 by width: ohm and fF per um
WIRES = {"1w": (12.5, 0.147), "2w": (6.26, 0.17), "3w": (4.18, 0.19)}
SEGMENTS = 10
PIN_CAP_FF = 2.0


def clock_path(flow_dir):
    text = subprocess.run(["tclsh", str(flow_dir / "geometry.tcl"), "clock"], capture_output=True,
                          text=True, check=True).stdout
    return {key: float(value) for key, value in (line.split() for line in text.splitlines())}


def stages(path, spacing):
    """Branch lengths driven by each buffer, the first on the path to the farthest pin."""
    count = max(1, round(path["trunk"] / spacing))
    chain = [[path["trunk"] / count] for _ in range(count)]
    return chain + [[path["branch"]] * 2, [path["twig"]] * 2, [path["drop"]] * 2]


def write_case(name, cell, branches, ohm, femto):
    verilog = ["module trunk (clk, pin);", "  input clk;", "  output pin;"]
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "trunk"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    source = "clk"
    for stage, lengths in enumerate(branches):
        net = f"n{stage}"
        last = stage == len(branches) - 1
        verilog.append(f"  wire {net};")
        verilog.append(f"  {cell} b{stage} (.A({source}), .Y({net}));")
        caps, resistors, pins, node = [], [], [f"*I b{stage}:Y O"], 0
        for branch, length in enumerate(lengths):
            previous = f"b{stage}:Y"
            for _ in range(SEGMENTS):
                node += 1
                caps.append((f"{net}:{node}", femto * length / SEGMENTS))
                resistors.append((previous, f"{net}:{node}", ohm * length / SEGMENTS))
                previous = f"{net}:{node}"
            if branch == 0:
                end = "pin" if last else f"b{stage + 1}:A"
                pins.append("*P pin O" if last else f"*I b{stage + 1}:A I")
                resistors.append((previous, end, 0.001))
            elif last:
                caps.append((previous, PIN_CAP_FF))
            else:
                verilog.append(f"  {cell} s{stage}_{branch} (.A({net}), .Y());")
                pins.append(f"*I s{stage}_{branch}:A I")
                resistors.append((previous, f"s{stage}_{branch}:A", 0.001))
        spef += [f"*D_NET {net} {sum(c for _, c in caps):.3f}", "*CONN"] + pins + ["*CAP"]
        spef += [f"{index} {where} {value:.4f}" for index, (where, value) in enumerate(caps, 1)]
        spef += ["*RES"] + [f"{index} {a} {b} {value:.4f}" for index, (a, b, value) in enumerate(resistors, 1)]
        spef += ["*END", ""]
        source = net
    verilog += [f"  assign pin = {source};", "endmodule"]
    name.with_suffix(".v").write_text("\n".join(verilog) + "\n")
    name.with_suffix(".spef").write_text("\n".join(spef) + "\n")


def arrival(name, libraries):
    script = [f"read_liberty {library}" for library in libraries] + [
        f"read_verilog {name.with_suffix('.v')}", "link_design trunk",
        "create_clock -name reference -period 1000",
        "set_input_delay 0 -clock reference [get_ports clk]",
        "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]",
        f"set_load {PIN_CAP_FF} [get_ports pin]",
        "set_output_delay 0 -clock reference [get_ports pin]",
        f"read_spef {name.with_suffix('.spef')}",
        "report_checks -to [get_ports pin] -format end -digits 1"]
    name.with_suffix(".tcl").write_text("\n".join(script) + "\n")
    text = subprocess.run(["sta", "-exit", str(name.with_suffix(".tcl"))], capture_output=True, text=True).stdout
    for line in text.splitlines():
        if line.strip().startswith("pin (output)"):
            return float(line.split()[3])
    raise RuntimeError(f"trunk_model: no arrival in {name}.tcl")


def main():
    parser = argparse.ArgumentParser(description="clock trunk of the top, buffer and wire choices")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--cells", default="BUFx12f_ASAP7_75t_SL,BUFx16f_ASAP7_75t_SL,BUFx12f_ASAP7_75t_L")
    parser.add_argument("--spacings", default="100,150,200,300")
    parser.add_argument("--wires", default="1w,2w,3w")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    library_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = [library_dir / f"asap7sc7p5t_INVBUF_{flavor}_SS_nldm_220122.lib.gz" for flavor in ("LVT", "SLVT")]
    path = clock_path(pathlib.Path(__file__).resolve().parent)
    print("trunk_model: port to root %.1f um, then %.1f, %.1f and %.1f um to the farthest tile pin"
          % (path["trunk"], path["branch"], path["twig"], path["drop"]))
    rows = []
    for cell, spacing, wire in itertools.product(arguments.cells.split(","),
                                                 [float(value) for value in arguments.spacings.split(",")],
                                                 arguments.wires.split(",")):
        name = arguments.out / f"{cell}_{int(spacing)}_{wire}"
        write_case(name, cell, stages(path, spacing), *WIRES[wire])
        rows.append((arrival(name, libraries), cell, spacing, wire))
    print(f"{'cell':24s} {'spacing_um':>10s} {'wire':>5s} {'port_to_pin_ps':>15s}")
    for delay, cell, spacing, wire in sorted(rows):
        print(f"{cell:24s} {spacing:10.0f} {wire:>5s} {delay:15.1f}")


if __name__ == "__main__":
    main()
