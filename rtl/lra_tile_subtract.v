// Complex difference clamped part by part

module lra_tile_subtract #(
    parameter W = 26,
    parameter WP = 42
) (
    input  wire [2*W-1:0]  minuend,
    input  wire [2*WP-1:0] product,
    output wire [2*W-1:0]  difference,
    output wire [1:0]      clamp
);

    localparam signed [WP:0] HIGH = (1 <<< (W - 1)) - 1;
    localparam signed [WP:0] LOW = -(1 <<< (W - 1));

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : part
            wire signed [W-1:0]  a = minuend[W*g +: W];
            wire signed [WP-1:0] b = product[WP*g +: WP];
            wire signed [WP:0]   value = a - b;

            assign clamp[g] = (value > HIGH) || (value < LOW);
            assign difference[W*g +: W] = (value > HIGH) ? HIGH[W-1:0] : (value < LOW) ? LOW[W-1:0] : value[W-1:0];
        end
    endgenerate

endmodule
