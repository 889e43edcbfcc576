// Sorted QR complex multiplier

module lra_sqrd_cmul #(
    parameter WX = 18,
    parameter WY = 19,
    parameter WP = WX + WY + 3
) (
    input  wire                 clk,
    input  wire [WX-1:0]        x_re,
    input  wire [WX-1:0]        x_im,
    input  wire [WX:0]          x_sum,
    input  wire [WY-1:0]        y_re,
    input  wire [WY-1:0]        y_im,
    input  wire [WY:0]          y_sum,
    output wire [WP-1:0]        t1,
    output wire [WP-1:0]        t2,
    output wire [WP-1:0]        t3
);

    // Register the operands
    // The Gauss form takes t1 = x_re y_re, t2 = x_im y_im and t3 = x_sum
    // y_sum. With y_sum = y_re + y_im the parts of x y are t1 - t2 and
    // t3 - t1 - t2, and with y_sum = y_re - y_im the parts of conj(x) y are
    // t1 + t2 and t1 - t2 - t3.
    reg  [WX-1:0] xr;
    reg  [WX-1:0] xi;
    reg  [WX:0]   xs;
    reg  [WY-1:0] yr;
    reg  [WY-1:0] yi;
    reg  [WY:0]   ys;

    always @(posedge clk) begin
        xr <= x_re;
        xi <= x_im;
        xs <= x_sum;
        yr <= y_re;
        yi <= y_im;
        ys <= y_sum;
    end

    // Form the three products
    wire [WX+WY-1:0] t1_bits;
    wire [WX+WY-1:0] t2_bits;
    wire [WX+WY+1:0] t3_bits;

    lra_mul2 #(.WA(WX), .WB(WY)) u_t1 (
        .clk (clk),
        .en  (1'b1),
        .a   (xr),
        .b   (yr),
        .p   (t1_bits)
    );

    lra_mul2 #(.WA(WX), .WB(WY)) u_t2 (
        .clk (clk),
        .en  (1'b1),
        .a   (xi),
        .b   (yi),
        .p   (t2_bits)
    );

    lra_mul2 #(.WA(WX + 1), .WB(WY + 1)) u_t3 (
        .clk (clk),
        .en  (1'b1),
        .a   (xs),
        .b   (ys),
        .p   (t3_bits)
    );

    // Extend the products
    assign t1 = {{(WP-WX-WY){t1_bits[WX+WY-1]}}, t1_bits};
    assign t2 = {{(WP-WX-WY){t2_bits[WX+WY-1]}}, t2_bits};
    assign t3 = {{(WP-WX-WY-2){t3_bits[WX+WY+1]}}, t3_bits};

endmodule
