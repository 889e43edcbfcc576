// Register file bank

module lra_tile_bank (
    input  wire         clk,
    input  wire         test_enable,

    input  wire [5:0]   u_we,
    input  wire [311:0] u_wd,
    input  wire [3:0]   d_we,
    input  wire [111:0] d_wd,
    input  wire [15:0]  t_we,
    input  wire [319:0] t_wd,
    input  wire         side_we,
    input  wire [30:0]  side_wd,
    input  wire         zero_pivots_we,
    input  wire [3:0]   zero_pivots_wd,
    input  wire         saturations_we,
    input  wire [5:0]   saturations_wd,

    output reg  [311:0] u,
    output reg  [111:0] d,
    output reg  [319:0] t,
    output reg  [30:0]  side,
    output reg  [3:0]   zero_pivots,
    output reg  [5:0]   saturations
);

    wire gated_clk;
    wire write = (|u_we) | (|d_we) | (|t_we) | side_we | zero_pivots_we | saturations_we;

    // Clock only in cycles with a write
    lra_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    integer n;

    always @(posedge gated_clk) begin
        for (n = 0; n < 6; n = n + 1) begin
            if (u_we[n]) begin
                u[52*n +: 52] <= u_wd[52*n +: 52];
            end
        end
        for (n = 0; n < 4; n = n + 1) begin
            if (d_we[n]) begin
                d[28*n +: 28] <= d_wd[28*n +: 28];
            end
        end
        for (n = 0; n < 16; n = n + 1) begin
            if (t_we[n]) begin
                t[20*n +: 20] <= t_wd[20*n +: 20];
            end
        end
        if (side_we) begin
            side <= side_wd;
        end
        if (zero_pivots_we) begin
            zero_pivots <= zero_pivots_wd;
        end
        if (saturations_we) begin
            saturations <= saturations_wd;
        end
    end

endmodule
