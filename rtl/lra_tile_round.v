// Rounding shift with a 12-bit clamp

module lra_tile_round (
    input  wire [44:0]        value,
    input  wire signed [12:0] shift,
    output reg  [11:0]        out,
    output reg                clamp
);

    reg signed [45:0] rounded;

    always @* begin
        rounded = 46'sd0;
        if (value == 45'd0) begin
            out = 12'd0;
            clamp = 1'b0;
        end else if (shift <= 0) begin
            // Every nonzero product is at least 2^17, so a left shift always clamps
            out = value[44] ? 12'h800 : 12'h7ff;
            clamp = 1'b1;
        end else if (shift > 13'sd45) begin
            out = 12'd0;
            clamp = 1'b0;
        end else begin
            rounded = ($signed({value[44], value}) + (46'sd1 <<< (shift - 1))) >>> shift;
            clamp = (rounded > 46'sd2047) || (rounded < -46'sd2048);
            out = clamp ? (rounded[45] ? 12'h800 : 12'h7ff) : rounded[11:0];
        end
    end

endmodule
