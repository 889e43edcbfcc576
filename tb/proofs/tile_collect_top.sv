// Tile 1 with collect in the function mode

module tile_collect_top (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [254:0]     in_data,
    input  wire [7:0]       tile_valid,
    input  wire [8*383-1:0] tile_data,
    input  wire             space,
    input  wire [1:0]       scan_in
);

    tile_collect dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_ready    (),
        .in_data     (in_data),
        .tile_valid  (tile_valid),
        .tile_ready  (),
        .tile_data   (tile_data),
        .space       (space),
        .wr_valid    (),
        .wr_data     (),
        .zero_pivots (),
        .saturations (),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (scan_in),
        .scan_out    ()
    );

endmodule
