// F18 normalization

module lra_tile_normalize #(
    parameter W = 24,
    parameter EW = 8
) (
    input  wire [W-1:0]         value,
    output wire [17:0]          mantissa,
    output reg  signed [EW-1:0] offset,
    output wire                 zero
);

    localparam WP = (W < 18) ? 18 : W;

    reg [WP-1:0] aligned;
    integer lead;
    integer n;

    // Find the leading one
    always @* begin
        lead = 0;
        for (n = 0; n < W; n = n + 1) begin
            if (value[n]) begin
                lead = n + 1;
            end
        end
    end

    // Left-align and take the top 18 bits
    always @* begin
        aligned = {{(WP-W){1'b0}}, value} << (WP - lead);
        offset = lead - 18;
    end

    assign mantissa = aligned[WP-1:WP-18];
    assign zero = (lead == 0);

endmodule
