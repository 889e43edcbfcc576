// Complex product from its three real products

module lra_tile_cmul #(
    parameter WK = 46
) (
    input  wire [3*WK-1:0]   products,
    output wire [2*WK+1:0]   product
);

    // Three-multiplier form: k0 = x.re (m.re + m.im), k1 = (x.im - x.re) m.re,
    // k2 = (x.re + x.im) m.im
    wire signed [WK-1:0] k0 = products[WK-1:0];
    wire signed [WK-1:0] k1 = products[2*WK-1:WK];
    wire signed [WK-1:0] k2 = products[3*WK-1:2*WK];

    wire signed [WK:0] product_re = k0 - k2;
    wire signed [WK:0] product_im = k0 + k1;

    assign product = {product_im, product_re};

endmodule
