// Two-stage signed multiplier

module lra_mul2 #(
    parameter WA = 18,
    parameter WB = 18,
    parameter SPLIT = 2
) (
    input  wire                  clk,
    input  wire                  en,
    input  wire [WA-1:0]         a,
    input  wire [WB-1:0]         b,
    output reg  [WA+WB-1:0]      p
);

    // b is cut in halves, and a too where SPLIT is 4
    localparam WL = WB / 2;
    localparam WH = WB - WL;
    localparam AL = WA / 2;
    localparam AH = WA - AL;

    wire signed [WL:0]     b_low = {1'b0, b[WL-1:0]};
    wire signed [WH-1:0]   b_high = b[WB-1:WL];
    wire signed [WA+WB-1:0] sum;

    generate
        if (SPLIT == 4) begin : quarters
            // Four narrow partial products, summed in the second stage
            wire signed [AL:0]     a_low = {1'b0, a[AL-1:0]};
            wire signed [AH-1:0]   a_high = a[WA-1:AL];

            reg  signed [AL+WL+1:0] low_low;
            reg  signed [AL+WH:0]   low_high;
            reg  signed [AH+WL:0]   high_low;
            reg  signed [AH+WH-1:0] high_high;

            always @(posedge clk) begin
                if (en) begin
                    low_low <= a_low * b_low;
                    low_high <= a_low * b_high;
                    high_low <= a_high * b_low;
                    high_high <= a_high * b_high;
                end
            end

            assign sum = ($signed(high_high) <<< (AL + WL)) + ($signed(high_low) <<< AL)
                       + ($signed(low_high) <<< WL) + $signed(low_low);
        end else begin : halves
            wire signed [WA-1:0]   a_signed = a;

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

            assign sum = high_shifted + low_extended;
        end
    endgenerate

    always @(posedge clk) begin
        if (en) begin
            p <= sum;
        end
    end

endmodule
