// Tile 1 with the collection of results

module tile_collect (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [254:0]     in_data,

    input  wire [7:0]       tile_valid,
    output wire [7:0]       tile_ready,
    input  wire [8*383-1:0] tile_data,

    input  wire             space,
    output wire             wr_valid,
    output wire [372:0]     wr_data,
    output wire [3:0]       zero_pivots,
    output wire [5:0]       saturations,

    input  wire             scan_en,
    input  wire             test_mode,
    input  wire [1:0]       scan_in,
    output wire [1:0]       scan_out
);

    wire         tile_1_valid;
    wire [382:0] tile_1_data;

    // Tile 1, with the parameters that the mutated top gives it
`ifdef MUTANT
    lra_tile #(.RESET_UNGATED(1)) u_tile_1 (
`else
    lra_tile u_tile_1 (
`endif
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .out_valid  (tile_1_valid),
        .out_ready  (tile_ready[1]),
        .out_data   (tile_1_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Collect from tile 1 and seven free tiles
    lra_collect u_collect (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en | test_mode),
        .tile_valid  ({tile_valid[7:2], tile_1_valid, tile_valid[0]}),
        .tile_ready  (tile_ready),
        .tile_data   ({tile_data[8*383-1:766], tile_1_data, tile_data[382:0]}),
        .space       (space),
        .wr_valid    (wr_valid),
        .wr_data     (wr_data),
        .zero_pivots (zero_pivots),
        .saturations (saturations)
    );

endmodule
