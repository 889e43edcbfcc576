// Two-stage signed multiplier

module lra_mul2 #(
    parameter WA = 18,
    parameter WB = 18
) (
    input  wire                  clk,
    input  wire                  en,
    input  wire [WA-1:0]         a,
    input  wire [WB-1:0]         b,
    output reg  [WA+WB-1:0]      p
);

    localparam WL = WB / 2;
    localparam WH = WB - WL;

    wire signed [WA-1:0]   a_signed = a;
    wire signed [WL:0]     b_low = {1'b0, b[WL-1:0]};
    wire signed [WH-1:0]   b_high = b[WB-1:WL];

    reg  signed [WA+WL:0]  part_low;
    reg  signed [WA+WH-1:0] part_high;

    // Partial products of the two halves of b
    always @(posedge clk) begin
        if (en) begin
            part_low <= a_signed * b_low;
            part_high <= a_signed * b_high;
        end
    end

    // Shifted sum
    wire signed [WA+WB-1:0] high_shifted = {part_high, {WL{1'b0}}};
    wire signed [WA+WB-1:0] low_extended = {{(WH-1){part_low[WA+WL]}}, part_low};
    wire signed [WA+WB-1:0] sum = high_shifted + low_extended;

    always @(posedge clk) begin
        if (en) begin
            p <= sum;
        end
    end

endmodule
