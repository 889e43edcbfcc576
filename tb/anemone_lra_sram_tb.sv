// SRAM chip-enable testbench of the top

`timescale 1ns/1ps

module anemone_lra_sram_tb;

  // Every run of the top-level testbench
  anemone_lra_tb bench ();

  // Count the edges at which the east edge holds a result with res_ready low
  int stalled_edges = 0;

  always @(posedge bench.clk)
    stalled_edges <= (bench.res_valid && !bench.res_ready) ? stalled_edges + 1 : 0;

  initial
    $display("SRAM enables: writes and stalled reads checked on all six memories at every clk edge");

endmodule

// Checks of one SRAM at its pins
// Sign-off simulates each mutant of the top as one flat module, in which
// only the memories keep their own modules, so the checks are bound to the
// memory models rather than reading the buffers by name.
module anemone_lra_sram_check (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [7:0] addr_in
);

  string name;
  bit result_memory;
  int next_write = 0;

  initial begin
    name = $sformatf("%m");
    result_memory = 1'b0;
    for (int i = 0; i + 15 <= name.len(); i++)
      if (name.substr(i, i + 14) == "u_result_buffer")
        result_memory = 1'b1;
  end

  always @(posedge clk) begin
    // Take writes only in address order, from 0 after a full bank or a reset
    if (!we_in) begin
      next_write = 0;
    end else if (ce_in) begin
      if (anemone_lra_sram_tb.bench.reset_checks && addr_in != next_write[7:0])
        anemone_lra_sram_tb.bench.fail($sformatf("%s enabled to write address %0d where the next word goes to %0d",
                                                 name, addr_in, next_write[7:0]));
      next_write = addr_in + 1;
    end
    if (!anemone_lra_sram_tb.bench.rst_n)
      next_write = 0;

    // Read no result while the east edge has held one for three edges
    if (result_memory && ce_in && !we_in && anemone_lra_sram_tb.stalled_edges >= 2 && anemone_lra_sram_tb.bench.res_valid
        && !anemone_lra_sram_tb.bench.res_ready)
      anemone_lra_sram_tb.bench.fail($sformatf("%s enabled to read after the east edge stalled", name));
  end

endmodule

bind fakeram7_256x256 anemone_lra_sram_check check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram_256x128 anemone_lra_sram_check check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
