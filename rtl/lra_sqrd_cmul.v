// Sorted QR complex multiplier

module lra_sqrd_cmul #(
    parameter WX = 18,
    parameter WY = 19,
    parameter WP = WX + WY + 3
) (
    input  wire                 clk,
    input  wire                 conj,
    input  wire [WX-1:0]        x_re,
    input  wire [WX-1:0]        x_im,
    input  wire [WY-1:0]        y_re,
    input  wire [WY-1:0]        y_im,
    output wire [WP-1:0]        p_re,
    output wire [WP-1:0]        p_im
);

    // Operands and their sums
    // The Gauss form needs a sum of each operand. With conj set the product
    // is conj(x) * y, which takes the difference of y's parts instead.
    reg  signed [WX-1:0] xr;
    reg  signed [WX-1:0] xi;
    reg  signed [WX:0]   xs;
    reg  signed [WY-1:0] yr;
    reg  signed [WY-1:0] yi;
    reg  signed [WY:0]   ys;
    reg  [2:0]           conj_pipe;

    wire signed [WX-1:0] x_re_signed = x_re;
    wire signed [WX-1:0] x_im_signed = x_im;
    wire signed [WY-1:0] y_re_signed = y_re;
    wire signed [WY-1:0] y_im_signed = y_im;

    always @(posedge clk) begin
        xr <= x_re_signed;
        xi <= x_im_signed;
        xs <= x_re_signed + x_im_signed;
        yr <= y_re_signed;
        yi <= y_im_signed;
        if (conj) begin
            ys <= y_re_signed - y_im_signed;
        end else begin
            ys <= y_re_signed + y_im_signed;
        end
        conj_pipe <= {conj_pipe[1:0], conj};
    end

    // Three products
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

    // Real and imaginary parts
    wire signed [WP-1:0] t1 = {{(WP-WX-WY){t1_bits[WX+WY-1]}}, t1_bits};
    wire signed [WP-1:0] t2 = {{(WP-WX-WY){t2_bits[WX+WY-1]}}, t2_bits};
    wire signed [WP-1:0] t3 = {{(WP-WX-WY-2){t3_bits[WX+WY+1]}}, t3_bits};

    assign p_re = conj_pipe[2] ? t1 + t2 : t1 - t2;
    assign p_im = conj_pipe[2] ? t1 - t2 - t3 : t3 - t1 - t2;

endmodule
