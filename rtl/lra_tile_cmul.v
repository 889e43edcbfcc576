// Complex product with four two-stage multipliers

module lra_tile_cmul #(
    parameter WX = 26,
    parameter WM = 15
) (
    input  wire                       clk,
    input  wire [2*WX-1:0]            x,
    input  wire [2*WM-1:0]            m,
    output wire [2*(WX+WM+1)-1:0]     product
);

    localparam WP = WX + WM + 1;

    wire [WX+WM-1:0] re_re;
    wire [WX+WM-1:0] im_im;
    wire [WX+WM-1:0] re_im;
    wire [WX+WM-1:0] im_re;

    lra_mul2 #(.WA(WX), .WB(WM)) u_re_re (
        .clk (clk), .en (1'b1), .a (x[WX-1:0]), .b (m[WM-1:0]), .p (re_re)
    );

    lra_mul2 #(.WA(WX), .WB(WM)) u_im_im (
        .clk (clk), .en (1'b1), .a (x[2*WX-1:WX]), .b (m[2*WM-1:WM]), .p (im_im)
    );

    lra_mul2 #(.WA(WX), .WB(WM)) u_re_im (
        .clk (clk), .en (1'b1), .a (x[WX-1:0]), .b (m[2*WM-1:WM]), .p (re_im)
    );

    lra_mul2 #(.WA(WX), .WB(WM)) u_im_re (
        .clk (clk), .en (1'b1), .a (x[2*WX-1:WX]), .b (m[WM-1:0]), .p (im_re)
    );

    wire signed [WP-1:0] product_re = $signed(re_re) - $signed(im_im);
    wire signed [WP-1:0] product_im = $signed(re_im) + $signed(im_re);

    assign product = {product_im, product_re};

endmodule
