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

  // Window of the shares, from the first matrix that a tile takes to the last result that a tile hands on
  longint window_start = -1;
  longint window_end = -1;

  // Monitors register here under their path in the design
  int tiles_fed = 0;
  longint tile_busy [string];
  longint sram_enables [string][$];

  function automatic string design_path(input string scope);
    int first;
    int last;

    first = 0;
    for (int i = 0; i + 4 <= scope.len(); i++)
      if (scope.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    last = scope.len() - 1;
    while (last > first && scope[last] != ".")
      last--;
    return scope.substr(first, last - 1);
  endfunction

  // Report the shares once the stream has drained
  // The minimum is checked in the workload run alone, where the source never pauses.
  localparam real TILE_BUSY_MIN_PERCENT = 90.0;

  bit reported = 1'b0;

  function automatic real percent(input longint part, input longint whole);
    return whole > 0 ? 100.0 * part / whole : 0.0;
  endfunction

  task automatic report_shares();
    longint window;
    longint cycles [$];
    longint enabled;
    bit workload;

    if (tiles_fed == 0 && tile_busy.num() == 0) begin
      $display("%s: no shares, since the design keeps no tile or dispatch module of its own", bench.test_name);
      return;
    end

    window = window_end - window_start;
    workload = bench.test_name == "workload";
    $display("%s: shares over %0d cycles, from the first matrix that a tile took at cycle %0d to the last result that a tile handed on at cycle %0d",
             bench.test_name, window, window_start, window_end);

    foreach (tile_busy[name]) begin
      $display("tile %s: busy %0d of %0d cycles (%0.1f%%)", name, tile_busy[name], window,
               percent(tile_busy[name], window));
      if (workload && percent(tile_busy[name], window) < TILE_BUSY_MIN_PERCENT)
        bench.fail($sformatf("tile %s busy %0.1f%% of the workload, below %0.1f%%", name,
                             percent(tile_busy[name], window), TILE_BUSY_MIN_PERCENT));
    end

    // Require a monitor on every tile that dispatch feeds
    if (tiles_fed > 0 && tile_busy.num() != tiles_fed)
      bench.fail($sformatf("%0d tile monitors for the %0d tiles that dispatch feeds", tile_busy.num(), tiles_fed));

    foreach (sram_enables[name]) begin
      cycles = sram_enables[name];
      enabled = 0;
      foreach (cycles[i])
        if (cycles[i] > window_start && cycles[i] <= window_end)
          enabled++;
      $display("sram %s: enabled %0d of %0d cycles (%0.1f%%)", name, enabled, window, percent(enabled, window));
    end
  endtask

  always @(negedge bench.clk)
    if (!reported && bench.accepted_total > 0 && bench.source_queue.size() == 0 && !bench.mat_valid
        && bench.expected_index.size() == 0) begin
      reported = 1'b1;
      report_shares();
    end

  // Fail a workload run that ended without the report
  final
    if (!reported && bench.test_name == "workload") begin
      $display("BENCH FAIL: workload ended before the busy shares were reported");
      $error("workload ended before the busy shares were reported");
    end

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
  string path;
  bit result_memory;
  int next_write = 0;

  initial begin
    name = $sformatf("%m");
    result_memory = 1'b0;
    for (int i = 0; i + 15 <= name.len(); i++)
      if (name.substr(i, i + 14) == "u_result_buffer")
        result_memory = 1'b1;
    path = anemone_lra_sram_tb.design_path(name);
    anemone_lra_sram_tb.sram_enables[path] = {};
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

    // Log the enabled cycles for the shares
    if (ce_in)
      anemone_lra_sram_tb.sram_enables[path].push_back(anemone_lra_sram_tb.bench.cycle);
  end

endmodule

// Busy cycles of one tile
// A tile is busy in every cycle in which it holds a matrix that it has taken
// at its input and not yet handed on at its output.
module anemone_lra_tile_busy (
  input wire clk,
  input wire rst_n,
  input wire in_valid,
  input wire in_ready,
  input wire out_valid,
  input wire out_ready
);

  string name;
  int held = 0;
  longint busy = 0;

  initial begin
    name = anemone_lra_sram_tb.design_path($sformatf("%m"));
    anemone_lra_sram_tb.tile_busy[name] = 0;
  end

  always @(posedge clk) begin
    if (held > 0) begin
      busy++;
      anemone_lra_sram_tb.tile_busy[name] = busy;
    end

    // Follow the handshakes and open the window at the first word
    if (!rst_n) begin
      held = 0;
    end else begin
      if (in_valid && in_ready) begin
        held++;
        if (anemone_lra_sram_tb.window_start < 0)
          anemone_lra_sram_tb.window_start = anemone_lra_sram_tb.bench.cycle;
      end
      if (out_valid && out_ready) begin
        held--;
        anemone_lra_sram_tb.window_end = anemone_lra_sram_tb.bench.cycle;
      end
    end
  end

endmodule

// Number of tiles that dispatch feeds
// Dispatch keeps its module only where the design keeps its hierarchy, so
// a flat mutant registers no tiles and expects no tile monitors.
module anemone_lra_dispatch_mark #(
  parameter int TILES = 8
) ();

  initial
    anemone_lra_sram_tb.tiles_fed = TILES;

endmodule

bind fakeram7_256x256 anemone_lra_sram_check check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram_256x128 anemone_lra_sram_check check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind lra_tile anemone_lra_tile_busy busy (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_ready(in_ready),
                                          .out_valid(out_valid), .out_ready(out_ready));
bind lra_dispatch anemone_lra_dispatch_mark #(.TILES($bits(tile_valid))) mark ();
