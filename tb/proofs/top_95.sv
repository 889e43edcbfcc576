// Collect in reset while tile 1 is

module top_95_invariant (
    input wire clk,
    input wire rst_n
);

`ifdef STEP
    wire started = 1'b1;
`else
    reg started = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b1;
        end
    end
`endif

    wire       tile_reset_n = u_tile_1.reset_n;
    wire [7:0] grant = u_collect.grant;

    always @* begin
        if (started) begin
            // Both take the same reset at the same edge
            assert (tile_reset_n || grant == 8'd1);
        end
    end

endmodule

bind tile_collect top_95_invariant invariant (.*);
