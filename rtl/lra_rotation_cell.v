// Rotation cell of the Givens array

module lra_rotation_cell #(
    parameter MULTIPLIERS = 3,
    parameter CONSTANT = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    // Parameter words from the west
    input  wire [35:0] word_in,
    input  wire [4:0]  tag_in,

    // Column operands a = u[p][j], b = u[q][j]
    input  wire [51:0] a_in,
    input  wire [51:0] b_in,

    // Complex product x m for size reduction, on multipliers 0 to 2
    input  wire        borrow,
    input  wire [51:0] borrow_x,
    input  wire [29:0] borrow_m,
    output wire [137:0] borrow_products,

    // Parameter words to the east
    output reg  [35:0] word_out,
    output reg  [4:0]  tag_out,

    // New u[p][j] and u[q][j]
    output wire        result,
    output wire        result_slot,
    output wire        result_epoch,
    output wire [51:0] new_p,
    output wire [51:0] new_q,
    output wire [2:0]  saturations
);

    // Tag fields: valid, epoch, slot, word index
    function tag_is;
        input [4:0] tag;
        input [1:0] index;
        begin
            tag_is = tag[4] && (tag[1:0] == index);
        end
    endfunction

    // Word register
    wire signed [11:0] in_mu_re = word_in[23:12];
    wire signed [11:0] in_mu_im = word_in[35:24];
    wire signed [17:0] in_gain_re = {word_in[23:12], word_in[5:0]};
    wire signed [17:0] in_gain_im = {word_in[35:24], word_in[11:6]};
    wire signed [18:0] in_sum = (tag_in[1:0] == 2'd0) ? in_mu_re + in_mu_im : in_gain_re + in_gain_im;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_out <= 5'd0;
        end else begin
            tag_out <= tag_in;
        end
        word_out <= word_in;
    end

    // Tags of the last two cycles
    reg [4:0] tag_1;
    reg [4:0] tag_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_1 <= 5'd0;
            tag_2 <= 5'd0;
        end else begin
            tag_1 <= tag_out;
            tag_2 <= tag_1;
        end
    end

    // Exponent fields of word 0
    reg [5:0] ga_field;
    reg [5:0] gb_field;
    reg [5:0] gb_shift;

    always @(posedge clk) begin
        if (tag_is(tag_out, 2'd0)) begin
            ga_field <= word_out[11:6];
            gb_field <= word_out[5:0];
        end
        if (tag_is(tag_out, 2'd2)) begin
            gb_shift <= 6'd50 - gb_field;
        end
    end

    wire signed [17:0] gain_re = {word_out[23:12], word_out[5:0]};
    wire signed [17:0] gain_im = {word_out[35:24], word_out[11:6]};

    generate
        if (CONSTANT) begin : constant_column
            // Column q: a = 1 << 12 and b = 0, so the result is gA shifted by ga.e + 12
            reg [51:0] value;
            reg [1:0]  clamp;

            wire signed [17:0] part [0:1];
            assign part[0] = gain_re;
            assign part[1] = gain_im;

            integer n;
            reg signed [17:0] x;
            reg signed [17:0] high;
            reg signed [25:0] shifted;
            reg [51:0] next_value;
            reg [1:0]  next_clamp;

            always @* begin
                next_value = 52'd0;
                next_clamp = 2'd0;
                for (n = 0; n < 2; n = n + 1) begin
                    x = part[n];
                    high = 18'sd0;
                    if (ga_field < 6'd5) begin
                        shifted = x >>> (6'd5 - ga_field);
                        next_clamp[n] = 1'b0;
                    end else begin
                        high = x >>> (6'd30 - ga_field);
                        shifted = x <<< (ga_field - 6'd5);
                        if (ga_field > 6'd30) begin
                            next_clamp[n] = (x != 18'sd0);
                        end else begin
                            next_clamp[n] = (high != 18'sd0) && (high != -18'sd1);
                        end
                    end
                    next_value[26*n +: 26] = !next_clamp[n] ? shifted : x[17] ? 26'h2000000 : 26'h1ffffff;
                end
            end

            always @(posedge clk) begin
                if (tag_is(tag_out, 2'd1)) begin
                    value <= next_value;
                    clamp <= next_clamp;
                end
            end

            assign result = tag_is(tag_1, 2'd1);
            assign result_slot = tag_1[2];
            assign result_epoch = tag_1[3];
            assign new_p = value;
            assign new_q = 52'd0;
            assign borrow_products = 138'd0;
            assign saturations = {2'd0, clamp[0]} + {2'd0, clamp[1]};
        end else begin : full_column
            // Column operands, read from the bank, which holds them from the
            // size reduction until this cell writes them back
            wire signed [25:0] a_re = a_in[25:0];
            wire signed [25:0] a_im = a_in[51:26];
            wire signed [25:0] b_re = b_in[25:0];
            wire signed [25:0] b_im = b_in[51:26];

            // Operands of product k, three-multiplier form, from the word arriving
            wire signed [26:0] a_sum = a_re + a_im;
            wire signed [26:0] a_diff = a_im - a_re;
            wire signed [26:0] b_sum = b_re + b_im;
            wire signed [26:0] b_diff = b_im - b_re;

            reg signed [26:0] operand_a [0:7];
            reg signed [18:0] operand_b [0:7];

            always @* begin
                operand_a[0] = b_re;
                operand_b[0] = in_sum;
                operand_a[1] = b_diff;
                operand_b[1] = in_mu_re;
                operand_a[2] = b_sum;
                operand_b[2] = in_mu_im;
                operand_a[3] = a_re;
                operand_b[3] = in_sum;
                operand_a[4] = a_diff;
                operand_b[4] = in_gain_re;
                operand_a[5] = a_sum;
                operand_b[5] = in_gain_im;
                operand_a[6] = b_re;
                operand_b[6] = {1'b0, word_in[23:12], word_in[5:0]};
                operand_a[7] = b_im;
                operand_b[7] = {1'b0, word_in[23:12], word_in[5:0]};
            end

            // Borrowed product, three-multiplier form: x.re (m.re + m.im),
            // (x.im - x.re) m.re and (x.re + x.im) m.im
            wire signed [25:0] x_re = borrow_x[25:0];
            wire signed [25:0] x_im = borrow_x[51:26];
            wire signed [14:0] m_re = borrow_m[14:0];
            wire signed [14:0] m_im = borrow_m[29:15];

            reg signed [26:0] borrow_a [0:2];
            reg signed [18:0] borrow_b [0:2];

            always @* begin
                borrow_a[0] = x_re;
                borrow_b[0] = m_re + m_im;
                borrow_a[1] = x_im - x_re;
                borrow_b[1] = m_re;
                borrow_a[2] = x_re + x_im;
                borrow_b[2] = m_im;
            end

            // Product k runs on multiplier k mod MULTIPLIERS, its operands
            // registered in the cycle before its word reaches this cell
            wire [2:0] group;
            assign group[0] = tag_is(tag_in, 2'd0);
            assign group[1] = tag_is(tag_in, 2'd1);
            assign group[2] = tag_is(tag_in, 2'd2);

            wire [45:0] product [0:MULTIPLIERS-1];
            genvar j;

            for (j = 0; j < MULTIPLIERS; j = j + 1) begin : multiplier
                reg [26:0] a_next;
                reg [18:0] b_next;
                reg [26:0] a_j;
                reg [18:0] b_j;
                integer k;

                always @* begin
                    a_next = operand_a[j];
                    b_next = operand_b[j];
                    for (k = 0; k < 8; k = k + 1) begin
                        if ((k % MULTIPLIERS) == j && group[k / 3]) begin
                            a_next = operand_a[k];
                            b_next = operand_b[k];
                        end
                    end
                    if (borrow && j < 3) begin
                        a_next = borrow_a[j];
                        b_next = borrow_b[j];
                    end
                end

                always @(posedge clk) begin
                    a_j <= a_next;
                    b_j <= b_next;
                end

                lra_mul2 #(.WA(27), .WB(19), .SPLIT(4)) u_mul (
                    .clk (clk), .en (1'b1), .a (a_j), .b (b_j), .p (product[j])
                );
            end

            wire signed [45:0] k0 = product[0 % MULTIPLIERS];
            wire signed [45:0] k1 = product[1 % MULTIPLIERS];
            wire signed [45:0] k2 = product[2 % MULTIPLIERS];
            wire signed [45:0] k3 = product[3 % MULTIPLIERS];
            wire signed [45:0] k4 = product[4 % MULTIPLIERS];
            wire signed [45:0] k5 = product[5 % MULTIPLIERS];
            wire signed [45:0] k6 = product[6 % MULTIPLIERS];
            wire signed [45:0] k7 = product[7 % MULTIPLIERS];

            // New u[q][j] = a - (mu b >> 12), with the floor folded into one sum
            wire signed [47:0] q_re_sum = ($signed({a_re, 12'd0}) + 48'sd4095) - k0 + k2;
            wire signed [47:0] q_im_sum = ($signed({a_im, 12'd0}) + 48'sd4095) - k0 - k1;
            wire signed [35:0] q_re = q_re_sum >>> 12;
            wire signed [35:0] q_im = q_im_sum >>> 12;
            wire q_re_clamp = (q_re > 36'sd33554431) || (q_re < -36'sd33554432);
            wire q_im_clamp = (q_im > 36'sd33554431) || (q_im < -36'sd33554432);

            reg [51:0] q_value;
            reg [1:0]  q_clamp;

            always @(posedge clk) begin
                if (tag_is(tag_2, 2'd0)) begin
                    q_value[25:0] <= q_re_clamp ? (q_re[35] ? 26'h2000000 : 26'h1ffffff) : q_re[25:0];
                    q_value[51:26] <= q_im_clamp ? (q_im[35] ? 26'h2000000 : 26'h1ffffff) : q_im[25:0];
                    q_clamp <= {q_im_clamp, q_re_clamp};
                end
            end

            // gA term, shifted by ga.e and clamped to 28 bits
            // The term is {x, 27 zeros} shifted right by 44 - field, and it fits
            // where the bits of x from 44 - field up all equal its sign.
            wire signed [46:0] gain_part [0:1];
            assign gain_part[0] = k3 - k5;
            assign gain_part[1] = k3 + k4;

            reg [5:0]  gain_shift;
            reg [46:0] gain_mask;
            reg        gain_wide;

            always @(posedge clk) begin
                if (tag_is(tag_out, 2'd1)) begin
                    gain_shift <= 6'd44 - ga_field;
                    gain_mask <= {47{1'b1}} << (6'd44 - ga_field);
                    gain_wide <= (ga_field > 6'd44);
                end
            end

            reg [55:0] gain_term;
            reg [1:0]  gain_clamp;
            integer n;
            reg signed [46:0] x;
            reg signed [73:0] shifted;
            reg [55:0] next_term;
            reg [1:0]  next_clamp;

            always @* begin
                next_term = 56'd0;
                next_clamp = 2'd0;
                for (n = 0; n < 2; n = n + 1) begin
                    x = gain_part[n];
                    shifted = $signed({x, 27'd0}) >>> gain_shift;
                    if (gain_wide) begin
                        next_clamp[n] = (x != 47'sd0);
                    end else begin
                        next_clamp[n] = ((x ^ {47{x[46]}}) & gain_mask) != 47'd0;
                    end
                    next_term[28*n +: 28] = !next_clamp[n] ? shifted[27:0] : x[46] ? 28'h8000000 : 28'h7ffffff;
                end
            end

            always @(posedge clk) begin
                if (tag_is(tag_2, 2'd1)) begin
                    gain_term <= next_term;
                    gain_clamp <= next_clamp;
                end
            end

            // gb term, a right shift by 17 to 50 that never clamps, added in the cycle of its products
            wire signed [45:0] gb_re = k6 >>> gb_shift;
            wire signed [45:0] gb_im = k7 >>> gb_shift;

            // New u[p][j], summed and clamped to 26 bits
            wire signed [28:0] p_re = $signed(gain_term[27:0]) + $signed(gb_re[27:0]);
            wire signed [28:0] p_im = $signed(gain_term[55:28]) + $signed(gb_im[27:0]);
            wire p_re_clamp = (p_re > 29'sd33554431) || (p_re < -29'sd33554432);
            wire p_im_clamp = (p_im > 29'sd33554431) || (p_im < -29'sd33554432);

            assign new_p[25:0] = p_re_clamp ? (p_re[28] ? 26'h2000000 : 26'h1ffffff) : p_re[25:0];
            assign new_p[51:26] = p_im_clamp ? (p_im[28] ? 26'h2000000 : 26'h1ffffff) : p_im[25:0];
            assign new_q = q_value;

            wire [1:0] p_clamp = gain_clamp | {p_im_clamp, p_re_clamp};

            assign borrow_products = {product[2 % MULTIPLIERS], product[1 % MULTIPLIERS], product[0]};

            assign result = tag_is(tag_2, 2'd2);
            assign result_slot = tag_2[2];
            assign result_epoch = tag_2[3];
            assign saturations = {2'd0, p_clamp[0]} + {2'd0, p_clamp[1]}
                               + {2'd0, q_clamp[0]} + {2'd0, q_clamp[1]};
        end
    endgenerate

endmodule
