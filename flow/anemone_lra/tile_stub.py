#!/usr/bin/env python3
# Stand-in views of lra_tile

import argparse
import pathlib

# Ports as the interface chapter gives them: name, width, direction
PORTS = [
    ("clk", 1, "input"),
    ("rst_n", 1, "input"),
    ("in_valid", 1, "input"),
    ("in_ready", 1, "output"),
    ("in_data", 255, "input"),
    ("out_valid", 1, "output"),
    ("out_ready", 1, "input"),
    ("out_data", 383, "output"),
    ("scan_en", 1, "input"),
    ("test_mode", 1, "input"),
    ("scan_in", 2, "input"),
    ("scan_out", 2, "output"),
]

# The tile's registers are clocked later than its clock pin by the insertion
# of its own tree, about 200 ps at SS. The clock-tree path arcs give that
# insertion to the top's tree builder, and the outputs change that much after
# the pin. The inputs keep the checks of a register at the pin, since the
# tile's input wires take about as long as its tree.
CLOCK_TREE_MAX_PS = 200.0
CLOCK_TREE_MIN_PS = 170.0
CLOCK_TO_OUTPUT_PS = 60.0
OUTPUT_SLEW_PS = 20.0
SETUP_PS = 30.0
HOLD_PS = 10.0
PIN_CAP_FF = 0.6
CLOCK_PIN_CAP_FF = 2.0


def write_verilog(path):
    lines = ["module lra_tile ("]
    lines.append(",\n".join(f"    {name}" for name, _, _ in PORTS))
    lines.append(");")
    for name, width, direction in PORTS:
        span = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"    {direction}{span} {name};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def constraint(kind, value):
    return (f"          {kind}(scalar) {{ values(\"{value:.1f}\"); }}\n")


def pin_body(name, direction, width):
    if name == "clk":
        body = (f"      direction : input;\n      clock : true;\n"
                f"      capacitance : {CLOCK_PIN_CAP_FF};\n")
        for timing_type, value in (("min_clock_tree_path", CLOCK_TREE_MIN_PS),
                                   ("max_clock_tree_path", CLOCK_TREE_MAX_PS)):
            body += ("      timing() {\n        timing_sense : positive_unate;\n"
                     f"        timing_type : {timing_type};\n"
                     + constraint("cell_rise", value).replace("          ", "        ")
                     + constraint("cell_fall", value).replace("          ", "        ")
                     + "      }\n")
        return body
    if direction == "input":
        body = f"      direction : input;\n      capacitance : {PIN_CAP_FF};\n"
        for timing_type, value in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            body += ("      timing() {\n        related_pin : \"clk\";\n"
                     f"        timing_type : {timing_type};\n"
                     + constraint("rise_constraint", value).replace("          ", "        ")
                     + constraint("fall_constraint", value).replace("          ", "        ")
                     + "      }\n")
        return body
    return ("      direction : output;\n      max_capacitance : 40;\n"
            "      timing() {\n        related_pin : \"clk\";\n"
            "        timing_type : rising_edge;\n"
            + constraint("cell_rise", CLOCK_TREE_MAX_PS + CLOCK_TO_OUTPUT_PS).replace("          ", "        ")
            + constraint("cell_fall", CLOCK_TREE_MAX_PS + CLOCK_TO_OUTPUT_PS).replace("          ", "        ")
            + constraint("rise_transition", OUTPUT_SLEW_PS).replace("          ", "        ")
            + constraint("fall_transition", OUTPUT_SLEW_PS).replace("          ", "        ")
            + "      }\n")


def write_liberty(path, area):
    text = ["library (lra_tile_stub) {",
            "  delay_model : table_lookup;",
            "  time_unit : \"1ps\";",
            "  voltage_unit : \"1V\";",
            "  current_unit : \"1mA\";",
            "  pulling_resistance_unit : \"1kohm\";",
            "  leakage_power_unit : \"1nW\";",
            "  capacitive_load_unit (1, ff);",
            "  nom_process : 1;",
            "  nom_temperature : 100;",
            "  nom_voltage : 0.63;",
            "  operating_conditions (stub) { process : 1; temperature : 100; voltage : 0.63; }",
            "  default_operating_conditions : stub;",
            "  input_threshold_pct_rise : 50;",
            "  input_threshold_pct_fall : 50;",
            "  output_threshold_pct_rise : 50;",
            "  output_threshold_pct_fall : 50;",
            "  slew_lower_threshold_pct_rise : 10;",
            "  slew_lower_threshold_pct_fall : 10;",
            "  slew_upper_threshold_pct_rise : 90;",
            "  slew_upper_threshold_pct_fall : 90;",
            "  slew_derate_from_library : 1;",
            "  default_max_transition : 320;",
            "  cell (lra_tile) {",
            f"    area : {area:.3f};",
            "    is_macro_cell : true;",
            "    dont_use : true;",
            "    dont_touch : true;"]
    for name, width, direction in PORTS:
        if width == 1:
            text.append(f"    pin ({name}) {{")
            text.append(pin_body(name, direction, width).rstrip("\n"))
            text.append("    }")
            continue
        text.append(f"    bus ({name}) {{")
        text.append(f"      bus_type : {name}_{width};")
        text.append(pin_body(name, direction, width).rstrip("\n"))
        text.append("    }")
    text.append("  }")
    text.append("}")
    types = [f"  type ({name}_{width}) {{ base_type : array; data_type : bit; "
             f"bit_width : {width}; bit_from : {width - 1}; bit_to : 0; downto : true; }}"
             for name, width, _ in PORTS if width > 1]
    position = text.index("  cell (lra_tile) {")
    text[position:position] = types
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="stand-in views of lra_tile")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--width", type=float, default=126.0)
    parser.add_argument("--height", type=float, default=63.0)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_verilog(arguments.out / "lra_tile_ports.v")
    write_liberty(arguments.out / "lra_tile_stub.lib", arguments.width * arguments.height)
    print(f"tile_stub: wrote {arguments.out}/lra_tile_ports.v and lra_tile_stub.lib")


if __name__ == "__main__":
    main()
