// Register file bank

module lra_tile_bank (
    input  wire         clk,
    input  wire         test_enable,

    input  wire [5:0]   u_we,
    input  wire [311:0] u_wd,
    input  wire [3:0]   d_we,
    input  wire [111:0] d_wd,
    input  wire [3:0]   t_we,
    input  wire [319:0] t_wd,
    input  wire         side_we,
    input  wire [30:0]  side_wd,
    input  wire         zero_pivots_we,
    input  wire [3:0]   zero_pivots_wd,
    input  wire         saturations_we,
    input  wire [5:0]   saturations_wd,

    output wire [311:0] u,
    output wire [111:0] d,
    output wire [319:0] t,
    output reg  [30:0]  side,
    output reg  [3:0]   zero_pivots,
    output reg  [5:0]   saturations
);

    // One clock gate for each group of fields that is written together:
    // six entries of U, four weights, four columns of T, side fields and
    // counts. The gated clock stands in for a write enable on every flop.
    wire        side_clk;
    wire        zero_pivots_clk;
    wire        saturations_clk;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : u_gate
            wire gated_clk;
            reg  [51:0] value;

            lra_clock_gate u_gate (
                .clk (clk), .enable (u_we[g]), .test_enable (test_enable), .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= u_wd[52*g +: 52];
            end

            assign u[52*g +: 52] = value;
        end

        for (g = 0; g < 4; g = g + 1) begin : d_gate
            wire gated_clk;
            reg  [27:0] value;

            lra_clock_gate u_gate (
                .clk (clk), .enable (d_we[g]), .test_enable (test_enable), .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= d_wd[28*g +: 28];
            end

            assign d[28*g +: 28] = value;
        end

        // T is written a whole column at a time
        for (g = 0; g < 4; g = g + 1) begin : t_gate
            wire gated_clk;
            reg  [79:0] value;

            lra_clock_gate u_gate (
                .clk (clk), .enable (t_we[g]), .test_enable (test_enable), .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= {t_wd[20*(g + 12) +: 20], t_wd[20*(g + 8) +: 20], t_wd[20*(g + 4) +: 20], t_wd[20*g +: 20]};
            end

            assign t[20*g +: 20] = value[19:0];
            assign t[20*(g + 4) +: 20] = value[39:20];
            assign t[20*(g + 8) +: 20] = value[59:40];
            assign t[20*(g + 12) +: 20] = value[79:60];
        end
    endgenerate

    lra_clock_gate u_side_gate (
        .clk (clk), .enable (side_we), .test_enable (test_enable), .gated_clk (side_clk)
    );

    lra_clock_gate u_zero_pivots_gate (
        .clk (clk), .enable (zero_pivots_we), .test_enable (test_enable), .gated_clk (zero_pivots_clk)
    );

    lra_clock_gate u_saturations_gate (
        .clk (clk), .enable (saturations_we), .test_enable (test_enable), .gated_clk (saturations_clk)
    );

    always @(posedge side_clk) begin
        side <= side_wd;
    end

    always @(posedge zero_pivots_clk) begin
        zero_pivots <= zero_pivots_wd;
    end

    always @(posedge saturations_clk) begin
        saturations <= saturations_wd;
    end

endmodule
