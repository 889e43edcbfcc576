// In-order collection of tile results

module lra_collect (
    input  wire clk,
    input  wire rst_n,
    input  wire test_enable,

    input  wire [7:0] tile_valid,
    output wire [7:0] tile_ready,
    input  wire [8*383-1:0] tile_data,

    input  wire space,
    output reg  wr_valid,
    output reg  [372:0] wr_data,
    output reg  [3:0] zero_pivots,
    output reg  [5:0] saturations
);

    reg [7:0] grant;
    reg [382:0] merged;

    wire taken;
    wire result_clk;

    integer index;

    // Grant ready to the tile holding the next tone
    assign tile_ready = grant & {8{space}};
    assign taken = space & |(grant & tile_valid);

    always @(*) begin
        merged = 383'd0;
        for (index = 0; index < 8; index = index + 1) begin
            merged = merged | (tile_data[383*index +: 383] & {383{grant[index]}});
        end
    end

    // Step to the next tile after each result
    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 8'd1;
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= taken;
            if (taken) begin
                grant <= {grant[6:0], grant[7]};
            end
        end
    end

    // Open the result gate whenever there is space
    // The tiles' valid flags arrive late from across the spine, and the gate
    // is clocked well ahead of its registers. A result loaded without a
    // valid tile is never marked valid.
    lra_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (space),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        wr_data <= merged[372:0];
        zero_pivots <= merged[376:373];
        saturations <= merged[382:377];
    end

endmodule
