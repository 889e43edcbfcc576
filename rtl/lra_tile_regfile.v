// Double-buffered register file

module lra_tile_regfile (
    input  wire         clk,
    input  wire         test_enable,

    // Phase engine port
    input  wire         engine_busy,
    input  wire         engine_bank,
    input  wire [5:0]   engine_u_we,
    input  wire [311:0] engine_u_wd,
    input  wire [3:0]   engine_d_we,
    input  wire [111:0] engine_d_wd,
    input  wire [3:0]   engine_t_we,
    input  wire [319:0] engine_t_wd,
    input  wire         engine_zero_pivots_we,
    input  wire [3:0]   engine_zero_pivots_wd,
    input  wire         engine_saturations_we,
    input  wire [5:0]   engine_saturations_wd,
    output wire [311:0] engine_u,
    output wire [111:0] engine_d,
    output wire [319:0] engine_t,
    output wire [30:0]  engine_side,
    output wire [3:0]   engine_zero_pivots,
    output wire [5:0]   engine_saturations,

    // Coefficient of pair (0, 1) in the bank that the engine starts next
    input  wire         next_bank,
    output wire [23:0]  next_mu,

    // Load port
    input  wire         load_bank,
    input  wire [5:0]   load_u_we,
    input  wire [311:0] load_u_wd,
    input  wire [3:0]   load_d_we,
    input  wire [111:0] load_d_wd,
    input  wire [3:0]   load_t_we,
    input  wire [319:0] load_t_wd,
    input  wire         load_side_we,
    input  wire [30:0]  load_side_wd,
    input  wire         load_zero_pivots_we,
    input  wire [3:0]   load_zero_pivots_wd,
    input  wire         load_saturations_we,
    input  wire [5:0]   load_saturations_wd,

    // Unload port
    input  wire         unload_bank,
    output wire [311:0] unload_u,
    output wire [111:0] unload_d,
    output wire [319:0] unload_t,
    output wire [30:0]  unload_side,
    output wire [3:0]   unload_zero_pivots,
    output wire [5:0]   unload_saturations
);

    wire [311:0] u [0:1];
    wire [111:0] d [0:1];
    wire [319:0] t [0:1];
    wire [30:0]  side [0:1];
    wire [3:0]   zero_pivots [0:1];
    wire [5:0]   saturations [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            // The engine and the load never own the same bank
            wire by_engine = engine_busy && (engine_bank == b);
            wire by_load = (load_bank == b);

            wire [5:0]  u_we = (by_engine ? engine_u_we : 6'd0) | (by_load ? load_u_we : 6'd0);
            wire [3:0]  d_we = (by_engine ? engine_d_we : 4'd0) | (by_load ? load_d_we : 4'd0);
            wire [3:0]  t_we = (by_engine ? engine_t_we : 4'd0) | (by_load ? load_t_we : 4'd0);
            wire        side_we = by_load & load_side_we;
            wire        zero_pivots_we = (by_engine & engine_zero_pivots_we) | (by_load & load_zero_pivots_we);
            wire        saturations_we = (by_engine & engine_saturations_we) | (by_load & load_saturations_we);

            wire [311:0] u_wd = by_engine ? engine_u_wd : load_u_wd;
            wire [111:0] d_wd = by_engine ? engine_d_wd : load_d_wd;
            wire [319:0] t_wd = by_engine ? engine_t_wd : load_t_wd;
            wire [3:0]   zero_pivots_wd = by_engine ? engine_zero_pivots_wd : load_zero_pivots_wd;
            wire [5:0]   saturations_wd = by_engine ? engine_saturations_wd : load_saturations_wd;

            lra_tile_bank u_bank (
                .clk            (clk),
                .test_enable    (test_enable),
                .u_we           (u_we),
                .u_wd           (u_wd),
                .d_we           (d_we),
                .d_wd           (d_wd),
                .t_we           (t_we),
                .t_wd           (t_wd),
                .side_we        (side_we),
                .side_wd        (load_side_wd),
                .zero_pivots_we (zero_pivots_we),
                .zero_pivots_wd (zero_pivots_wd),
                .saturations_we (saturations_we),
                .saturations_wd (saturations_wd),
                .u              (u[b]),
                .d              (d[b]),
                .t              (t[b]),
                .side           (side[b]),
                .zero_pivots    (zero_pivots[b]),
                .saturations    (saturations[b])
            );
        end
    endgenerate

    // Read ports
    assign engine_u = u[engine_bank];
    assign engine_d = d[engine_bank];
    assign engine_t = t[engine_bank];
    assign engine_side = side[engine_bank];
    assign engine_zero_pivots = zero_pivots[engine_bank];
    assign engine_saturations = saturations[engine_bank];

    assign next_mu = {u[next_bank][37:26], u[next_bank][11:0]};

    assign unload_u = u[unload_bank];
    assign unload_d = d[unload_bank];
    assign unload_t = t[unload_bank];
    assign unload_side = side[unload_bank];
    assign unload_zero_pivots = zero_pivots[unload_bank];
    assign unload_saturations = saturations[unload_bank];

endmodule
