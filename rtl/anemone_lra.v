// anemone-lra top level

module anemone_lra (
    input  wire clk,
    input  wire rst_n,

    input  wire mat_valid,
    output wire mat_ready,
    input  wire [383:0] mat_data,
    input  wire [11:0] mat_tag,
    input  wire mat_last,

    output wire res_valid,
    input  wire res_ready,
    output wire [371:0] res_data,
    output wire res_last,

    input  wire hclk,
    input  wire hresetn,
    input  wire hsel,
    input  wire [11:0] haddr,
    input  wire [1:0] htrans,
    input  wire hwrite,
    input  wire [2:0] hsize,
    input  wire [31:0] hwdata,
    input  wire hready,
    output wire hreadyout,
    output wire hresp,
    output wire [31:0] hrdata,

    input  wire scan_en,
    input  wire test_mode,
    input  wire [16:0] scan_in,
    output wire [16:0] scan_out
);

    wire core_rst_n;
    wire test_enable;

    wire cfg_req;
    wire [10:0] cfg_data;
    wire cfg_ack;
    wire cfg_taking;
    wire cfg_valid;
    wire cfg_enable;
    wire [9:0] cfg_delta;
    wire boundary;
    wire status_req;
    wire status_ack;
    wire [127:0] snapshot;
    wire core_ready;
    wire ready_seen;
    wire cfg_req_to_core;
    wire status_req_to_core;
    wire ready_seen_to_core;
    wire cfg_ack_to_fabric;
    wire status_ack_to_fabric;
    wire core_ready_to_fabric;

    wire matrix_in;
    wire result_out;

    wire sqrd_in_valid;
    wire sqrd_in_ready;
    wire [383:0] sqrd_in_data;
    wire [11:0] sqrd_in_tag;
    wire sqrd_in_last;
    wire [9:0] sqrd_in_delta;
    wire sqrd_out_valid;
    wire sqrd_out_ready;
    wire [254:0] sqrd_out_word;
    wire [2:0] sqrd_zero_pivots;
    wire [4:0] sqrd_saturations;

    wire qr_full;
    wire [7:0] qr_last_addr;
    wire qr_rd_en;
    wire [7:0] qr_rd_addr;
    wire [254:0] qr_rd_data;
    wire qr_release;

    wire [7:0] tile_in_valid;
    wire [7:0] tile_in_ready;
    wire [254:0] tile_in_data;
    wire [7:0] tile_out_valid;
    wire [7:0] tile_out_ready;
    wire [8*383-1:0] tile_out_data;

    wire result_space;
    wire result_valid;
    wire [372:0] result_word;
    wire [3:0] tile_zero_pivots;
    wire [5:0] tile_saturations;

    wire res_full;
    wire [7:0] res_last_addr;
    wire res_rd_en;
    wire [7:0] res_rd_addr;
    wire [372:0] res_rd_data;
    wire res_release;

    // Synchronize the core reset
    lra_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (core_rst_n)
    );

    assign test_enable = scan_en | test_mode;

    // Mask the handshakes of a side in reset with its reset pin
    // A side whose clock is stopped keeps its power-up state while its reset
    // is low, so the other side sees no request, acknowledge or ready bit
    // from it until it has been reset with its clock running.
    assign cfg_req_to_core = cfg_req & hresetn;
    assign status_req_to_core = status_req & hresetn;
    assign ready_seen_to_core = ready_seen & hresetn;
    assign cfg_ack_to_fabric = cfg_ack & rst_n;
    assign status_ack_to_fabric = status_ack & rst_n;
    assign core_ready_to_fabric = core_ready & rst_n;

    // Serve the fabric bus
    lra_ahb_regs u_ahb_regs (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .cfg_req    (cfg_req),
        .cfg_data   (cfg_data),
        .cfg_ack    (cfg_ack_to_fabric),
        .status_req (status_req),
        .status_ack (status_ack_to_fabric),
        .snapshot   (snapshot),
        .core_ready (core_ready_to_fabric),
        .ready_seen (ready_seen)
    );

    // Receive configuration and report counts
    lra_cfg_core u_cfg_core (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .cfg_req    (cfg_req_to_core),
        .cfg_data   (cfg_data),
        .cfg_ack    (cfg_ack),
        .boundary   (boundary),
        .taking     (cfg_taking),
        .cfg_valid  (cfg_valid),
        .cfg_enable (cfg_enable),
        .cfg_delta  (cfg_delta),
        .ready_seen (ready_seen_to_core),
        .core_ready (core_ready)
    );

    lra_status_core u_status_core (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_enable      (test_enable),
        .matrix_in        (matrix_in),
        .result_out       (result_out),
        .qr_valid         (sqrd_out_valid & sqrd_out_ready),
        .qr_zero_pivots   (sqrd_zero_pivots),
        .qr_saturations   (sqrd_saturations),
        .tile_valid       (result_valid),
        .tile_zero_pivots (tile_zero_pivots),
        .tile_saturations (tile_saturations),
        .core_ready       (core_ready),
        .status_req       (status_req_to_core),
        .status_ack       (status_ack),
        .snapshot         (snapshot)
    );

    // Take matrices at the west edge
    lra_mat_in u_mat_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .port_rst_n  (rst_n),
        .test_enable (test_enable),
        .mat_valid   (mat_valid),
        .mat_ready   (mat_ready),
        .mat_data    (mat_data),
        .mat_tag     (mat_tag),
        .mat_last    (mat_last),
        .cfg_valid   (cfg_valid),
        .cfg_enable  (cfg_enable),
        .cfg_delta   (cfg_delta),
        .cfg_taking  (cfg_taking),
        .boundary    (boundary),
        .accepted    (matrix_in),
        .out_valid   (sqrd_in_valid),
        .out_ready   (sqrd_in_ready),
        .out_data    (sqrd_in_data),
        .out_tag     (sqrd_in_tag),
        .out_last    (sqrd_in_last),
        .out_delta   (sqrd_in_delta)
    );

    // Decompose and buffer by block
    lra_sqrd u_sqrd (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .in_valid        (sqrd_in_valid),
        .in_ready        (sqrd_in_ready),
        .in_data         (sqrd_in_data),
        .in_tag          (sqrd_in_tag),
        .in_last         (sqrd_in_last),
        .in_delta        (sqrd_in_delta),
        .out_valid       (sqrd_out_valid),
        .out_ready       (sqrd_out_ready),
        .out_word        (sqrd_out_word),
        .out_zero_pivots (sqrd_zero_pivots),
        .out_saturations (sqrd_saturations)
    );

    lra_qr_buffer u_qr_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .wr_valid     (sqrd_out_valid),
        .wr_ready     (sqrd_out_ready),
        .wr_data      (sqrd_out_word),
        .rd_full      (qr_full),
        .rd_last_addr (qr_last_addr),
        .rd_en        (qr_rd_en),
        .rd_addr      (qr_rd_addr),
        .rd_data      (qr_rd_data),
        .rd_release   (qr_release)
    );

    lra_dispatch u_dispatch (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (test_enable),
        .bank_full      (qr_full),
        .bank_last_addr (qr_last_addr),
        .rd_en          (qr_rd_en),
        .rd_addr        (qr_rd_addr),
        .rd_data        (qr_rd_data),
        .rd_release     (qr_release),
        .tile_valid     (tile_in_valid),
        .tile_ready     (tile_in_ready),
        .tile_data      (tile_in_data)
    );

    // Reduce in eight tiles, two scan chains each
    lra_tile u_tile_0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[0]),
        .in_ready   (tile_in_ready[0]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[0]),
        .out_ready  (tile_out_ready[0]),
        .out_data   (tile_out_data[382:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    lra_tile u_tile_1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[1]),
        .in_ready   (tile_in_ready[1]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[1]),
        .out_ready  (tile_out_ready[1]),
        .out_data   (tile_out_data[765:383]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    lra_tile u_tile_2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[2]),
        .in_ready   (tile_in_ready[2]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[2]),
        .out_ready  (tile_out_ready[2]),
        .out_data   (tile_out_data[1148:766]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    lra_tile u_tile_3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[3]),
        .in_ready   (tile_in_ready[3]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[3]),
        .out_ready  (tile_out_ready[3]),
        .out_data   (tile_out_data[1531:1149]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

    lra_tile u_tile_4 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[4]),
        .in_ready   (tile_in_ready[4]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[4]),
        .out_ready  (tile_out_ready[4]),
        .out_data   (tile_out_data[1914:1532]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[9:8]),
        .scan_out   (scan_out[9:8])
    );

    lra_tile u_tile_5 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[5]),
        .in_ready   (tile_in_ready[5]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[5]),
        .out_ready  (tile_out_ready[5]),
        .out_data   (tile_out_data[2297:1915]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:10]),
        .scan_out   (scan_out[11:10])
    );

    lra_tile u_tile_6 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[6]),
        .in_ready   (tile_in_ready[6]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[6]),
        .out_ready  (tile_out_ready[6]),
        .out_data   (tile_out_data[2680:2298]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[13:12]),
        .scan_out   (scan_out[13:12])
    );

    lra_tile u_tile_7 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (tile_in_valid[7]),
        .in_ready   (tile_in_ready[7]),
        .in_data    (tile_in_data),
        .out_valid  (tile_out_valid[7]),
        .out_ready  (tile_out_ready[7]),
        .out_data   (tile_out_data[3063:2681]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:14]),
        .scan_out   (scan_out[15:14])
    );

    assign scan_out[16] = 1'b0;

    lra_collect u_collect (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .tile_valid  (tile_out_valid),
        .tile_ready  (tile_out_ready),
        .tile_data   (tile_out_data),
        .space       (result_space),
        .wr_valid    (result_valid),
        .wr_data     (result_word),
        .zero_pivots (tile_zero_pivots),
        .saturations (tile_saturations)
    );

    lra_result_buffer u_result_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .wr_valid     (result_valid),
        .wr_data      (result_word),
        .wr_space     (result_space),
        .rd_full      (res_full),
        .rd_last_addr (res_last_addr),
        .rd_en        (res_rd_en),
        .rd_addr      (res_rd_addr),
        .rd_data      (res_rd_data),
        .rd_release   (res_release)
    );

    // Send results at the east edge
    lra_res_out u_res_out (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (rst_n),
        .test_enable    (test_enable),
        .bank_full      (res_full),
        .bank_last_addr (res_last_addr),
        .rd_en          (res_rd_en),
        .rd_addr        (res_rd_addr),
        .rd_data        (res_rd_data),
        .rd_release     (res_release),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .delivered      (result_out)
    );

endmodule
