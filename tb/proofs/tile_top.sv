// Tile in the function mode

module tile_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [254:0] in_data,
    input  wire         out_ready,
    input  wire [1:0]   scan_in
);

    lra_tile dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (),
        .in_data   (in_data),
        .out_valid (),
        .out_ready (out_ready),
        .out_data  (),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (scan_in),
        .scan_out  ()
    );

endmodule
