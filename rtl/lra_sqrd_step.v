// Sorted QR step

module lra_sqrd_step #(
    parameter K = 0,
    parameter COLS_A = 4 - K,
    parameter COLS_B = 3 - K,
    parameter WA = (K == 0) ? 12 : 17 + K,
    parameter WB = 18 + K,
    parameter WY = (K == 2) ? 20 : 19,
    parameter WN = (K == 0) ? 34 : 32 + 2 * K,
    parameter WNO = 34 + 2 * K
) (
    input  wire                         clk,
    input  wire                         test_enable,
    input  wire [18:0]                  beat,

    // Fields of earlier steps are one unit wider, so that step 0, which has
    // none, still has ports.
    input  wire [COLS_A*WN-1:0]         norm_in,
    input  wire [COLS_A*8*WA-1:0]       a_in,
    input  wire [COLS_A*2-1:0]          label_in,
    input  wire [COLS_A*28*K+27:0]      coefficients_in,
    input  wire [2*K+1:0]               order_in,
    input  wire [14*K*K+13:0]           r_columns_in,
    input  wire [2:0]                   zero_pivots_in,
    input  wire [4:0]                   saturations_in,
    input  wire [22:0]                  meta_in,

    output wire [37:0]                  sqrt_x,
    input  wire [18:0]                  sqrt_root,
    output wire [17:0]                  recip_m,
    input  wire [18:0]                  recip_q,

    output wire [COLS_B*WNO-1:0]        norm_out,
    output wire [COLS_B*8*WB-1:0]       a_out,
    output wire [COLS_B*2-1:0]          label_out,
    output wire [COLS_B*28*(K+1)-1:0]   coefficients_out,
    output wire [2*K+1:0]               order_out,
    output wire [14*(K+1)*(K+1)-1:0]    r_columns_out,
    output wire [2:0]                   zero_pivots_out,
    output wire [4:0]                   saturations_out,
    output wire [22:0]                  meta_out
);

    localparam WX = WB;
    localparam WP = WX + WY + 3;
    localparam WACC = WP + 2;

    integer c;
    integer i;
    integer b;

    // Decode the cycle of the step
    // The step starts K cycles before the global beat, so that the steps
    // reach the shared square root and reciprocal in different cycles.
    wire [18:0] at;

    genvar g;
    genvar r;

    generate
        for (g = 0; g < 19; g = g + 1) begin : cycle
            assign at[g] = beat[(g + 19 - K) % 19];
        end
    endgenerate

    wire at_select = at[0];
    wire at_root = at[7];
    wire at_mant = at[14];
    wire at_shift = at[18];
    wire at_attribute = at[7];
    wire q_issue = at[15] | at[16] | at[17] | at[18];
    wire rr_post = at[3] | at[4] | at[5] | at[6];
    wire update_issue = at[7] | at[8] | at[9] | at[10];
    wire norm_issue = at[11] | at[12] | at[13] | at[14];
    wire norm_post = at[14] | at[15] | at[16] | at[17];
    wire acc_clear = at[2] | at[13];
    wire [1:0] q_issue_row = {at[17] | at[18], at[16] | at[18]};
    wire [1:0] update_post_row = {at[12] | at[13], at[11] | at[13]};

    // Gate the clock of each register group
    // Each group is written in a few cycles of the beat, and its gate takes
    // the place of the hold paths of its registers.
    wire clk_shift;
    wire clk_count;
    wire clk_select;
    wire clk_root;
    wire clk_mant;
    wire clk_attribute;
    wire clk_acc;
    wire [3:0] clk_q;
    wire [3:0] clk_row;

    lra_clock_gate u_gate_shift (
        .clk         (clk),
        .enable      (at_shift),
        .test_enable (test_enable),
        .gated_clk   (clk_shift)
    );

    lra_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (at_shift | at_attribute),
        .test_enable (test_enable),
        .gated_clk   (clk_count)
    );

    lra_clock_gate u_gate_select (
        .clk         (clk),
        .enable      (at_select),
        .test_enable (test_enable),
        .gated_clk   (clk_select)
    );

    lra_clock_gate u_gate_root (
        .clk         (clk),
        .enable      (at_root),
        .test_enable (test_enable),
        .gated_clk   (clk_root)
    );

    lra_clock_gate u_gate_mant (
        .clk         (clk),
        .enable      (at_mant),
        .test_enable (test_enable),
        .gated_clk   (clk_mant)
    );

    lra_clock_gate u_gate_attribute (
        .clk         (clk),
        .enable      (at_attribute),
        .test_enable (test_enable),
        .gated_clk   (clk_attribute)
    );

    lra_clock_gate u_gate_acc (
        .clk         (clk),
        .enable      (acc_clear | rr_post | norm_post),
        .test_enable (test_enable),
        .gated_clk   (clk_acc)
    );

    generate
        for (g = 0; g < 4; g = g + 1) begin : row_gate
            lra_clock_gate u_gate_q (
                .clk         (clk),
                .enable      (at[(18 + g) % 19]),
                .test_enable (test_enable),
                .gated_clk   (clk_q[g])
            );

            lra_clock_gate u_gate_row (
                .clk         (clk),
                .enable      (at_shift | at[10 + g]),
                .test_enable (test_enable),
                .gated_clk   (clk_row[g])
            );
        end
    endgenerate

    // Hold the matrix in slot a while its pivot is found
    reg signed [WA-1:0] a_re [0:COLS_A-1][0:3];
    reg signed [WA-1:0] a_im [0:COLS_A-1][0:3];
    reg [22:0] meta_a;

    always @(posedge clk_shift) begin
        for (c = 0; c < COLS_A; c = c + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                a_re[c][i] <= a_in[(8 * c + 2 * i) * WA +: WA];
                a_im[c][i] <= a_in[(8 * c + 2 * i + 1) * WA +: WA];
            end
        end
        meta_a <= meta_in;
    end

    wire [COLS_A*2-1:0] label_a;
    wire [COLS_A*28*K+27:0] coefficients_a;
    wire [2*K+1:0] order_a;
    wire [14*K*K+13:0] r_columns_a;
    wire [2:0] zero_pivots_a;
    wire [4:0] saturations_a;

    generate
        if (K == 0) begin : first
            for (g = 0; g < COLS_A; g = g + 1) begin : label
                assign label_a[2*g+1:2*g] = g;
            end
            assign coefficients_a = 28'd0;
            assign order_a = 2'd0;
            assign r_columns_a = 14'd0;
            assign zero_pivots_a = 3'd0;
            assign saturations_a = 5'd0;
        end else begin : later
            reg [COLS_A*2-1:0] label_held;
            reg [COLS_A*28*K-1:0] coefficients_held;
            reg [2*K-1:0] order_held;
            reg [14*K*K-1:0] r_columns_held;
            reg [2:0] zero_pivots_held;
            reg [4:0] saturations_held;

            always @(posedge clk_shift) begin
                label_held <= label_in;
                coefficients_held <= coefficients_in[COLS_A*28*K-1:0];
                order_held <= order_in[2*K-1:0];
                r_columns_held <= r_columns_in[14*K*K-1:0];
                zero_pivots_held <= zero_pivots_in;
                saturations_held <= saturations_in;
            end

            assign label_a = label_held;
            assign coefficients_a = {28'd0, coefficients_held};
            assign order_a = {2'd0, order_held};
            assign r_columns_a = {14'd0, r_columns_held};
            assign zero_pivots_a = zero_pivots_held;
            assign saturations_a = saturations_held;
        end
    endgenerate

    // Choose the least norm, ties to the lower column
    wire [WN-1:0] norm_of [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : candidate
            if (g < COLS_A) begin : present
                assign norm_of[g] = norm_in[g*WN +: WN];
            end else begin : absent
                assign norm_of[g] = {WN{1'b1}};
            end
        end
    endgenerate

    wire [1:0] low_pair = (norm_of[1] < norm_of[0]) ? 2'd1 : 2'd0;
    wire [1:0] high_pair = (norm_of[3] < norm_of[2]) ? 2'd3 : 2'd2;
    wire [1:0] best = (norm_of[high_pair] < norm_of[low_pair]) ? high_pair : low_pair;

    reg [1:0] pivot;
    reg [WN-1:0] pivot_norm;

    always @(posedge clk_select) begin
        pivot <= best;
        pivot_norm <= norm_of[best];
    end

    assign sqrt_x = {{(38-WN){1'b0}}, pivot_norm};

    // Scale the root for the reciprocal
    // A root below 8 rounds to a zero diagonal and is truncation residue of a
    // dependent column, so its length is taken as 0. The scaled root, its
    // reciprocal and q are then zero, and the other columns keep their parts.
    wire [17:0] rho = sqrt_root[17:0];
    wire rho_zero = (rho[17:3] == 15'd0);
    reg [4:0] length;

    always @* begin
        length = 5'd0;
        for (b = 3; b < 18; b = b + 1) begin
            if (rho[b]) begin
                length = b + 1;
            end
        end
    end

    wire [17:0] rho_scaled = rho << (5'd18 - length);
    wire [14:0] diag_rounded = ({1'b0, rho} + 19'd8) >> 4;
    wire diag_clamped = diag_rounded > 15'd8191;

    reg [17:0] scaled;
    reg [4:0] q_shift;
    reg [13:0] diag;
    reg diag_clamp;
    reg diag_zero;

    always @(posedge clk_root) begin
        scaled <= rho_scaled;
        q_shift <= length + 5'd1;
        diag <= diag_clamped ? 14'd8191 : diag_rounded[13:0];
        diag_clamp <= diag_clamped;
        diag_zero <= rho_zero;
    end

    assign recip_m = scaled;

    // Take the mantissa
    reg [17:0] mant;

    always @(posedge clk_mant) begin
        mant <= recip_q[18] ? 18'h3ffff : recip_q[17:0];
    end

    // Widen slot a to the working format
    wire signed [WB-1:0] a_wide_re [0:COLS_A-1][0:3];
    wire signed [WB-1:0] a_wide_im [0:COLS_A-1][0:3];

    generate
        for (g = 0; g < COLS_A; g = g + 1) begin : widen
            for (r = 0; r < 4; r = r + 1) begin : row
                if (K == 0) begin : scale
                    assign a_wide_re[g][r] = {{(WB-WA-4){a_re[g][r][WA-1]}}, a_re[g][r], 4'd0};
                    assign a_wide_im[g][r] = {{(WB-WA-4){a_im[g][r][WA-1]}}, a_im[g][r], 4'd0};
                end else begin : extend
                    assign a_wide_re[g][r] = {{(WB-WA){a_re[g][r][WA-1]}}, a_re[g][r]};
                    assign a_wide_im[g][r] = {{(WB-WA){a_im[g][r][WA-1]}}, a_im[g][r]};
                end
            end
        end
    endgenerate

    // Form the unit column q and the sums of its parts
    wire signed [17:0] q_re [0:3];
    wire signed [17:0] q_im [0:3];
    wire signed [18:0] q_sum [0:3];

    wire signed [WP-1:0] lead_re;
    wire signed [WP-1:0] lead_im;
    wire signed [WP-1:0] q_full_re = lead_re >>> q_shift;
    wire signed [WP-1:0] q_full_im = lead_im >>> q_shift;

    // A part of q is at most 2^16 sqrt(n) / isqrt(n) < 2^16 sqrt(3) in
    // magnitude, so the 18-bit saturation of the arithmetic chapter is left
    // out, because it never clamps.
    wire signed [17:0] q_new_re = q_full_re[17:0];
    wire signed [17:0] q_new_im = q_full_im[17:0];

    wire signed [18:0] q_new_sum = q_new_re + q_new_im;

    generate
        for (g = 0; g < 4; g = g + 1) begin : q_row
            reg signed [17:0] held_re;
            reg signed [17:0] held_im;
            reg signed [18:0] held_sum;

            always @(posedge clk_q[g]) begin
                held_re <= q_new_re;
                held_im <= q_new_im;
                held_sum <= q_new_sum;
            end

            assign q_re[g] = held_re;
            assign q_im[g] = held_im;
            assign q_sum[g] = held_sum;
        end
    endgenerate

    // Hold the other columns in slot b while they are projected
    reg [2*K+1:0] order_b;
    reg [14*(K+1)*(K+1)-1:0] r_columns_b;
    reg [2:0] zero_pivots_b;
    reg [4:0] saturations_b;
    reg [22:0] meta_b;

    wire [COLS_B-1:0] rr_clamps_re;
    wire [COLS_B-1:0] rr_clamps_im;
    reg [2:0] rr_clamps;

    always @* begin
        rr_clamps = 3'd0;
        for (c = 0; c < COLS_B; c = c + 1) begin
            rr_clamps = rr_clamps + rr_clamps_re[c] + rr_clamps_im[c];
        end
    end

    // Complete column K of R from the pivot
    generate
        if (K == 0) begin : first_column
            always @(posedge clk_shift) begin
                order_b <= pivot;
                r_columns_b <= diag;
            end
        end else begin : later_column
            always @(posedge clk_shift) begin
                order_b <= {label_a[2*pivot +: 2], order_a[2*K-1:0]};
                r_columns_b <= {coefficients_a[28*K*pivot +: 28*K], diag, r_columns_a[14*K*K-1:0]};
            end
        end
    endgenerate

    always @(posedge clk_shift) begin
        zero_pivots_b <= zero_pivots_a + diag_zero;
        meta_b <= meta_a;
    end

    always @(posedge clk_count) begin
        if (at_shift) begin
            saturations_b <= saturations_a + diag_clamp;
        end else begin
            saturations_b <= saturations_b + rr_clamps;
        end
    end

    generate
        for (g = 0; g < COLS_B; g = g + 1) begin : column
            wire [1:0] source = (g >= pivot) ? g + 1 : g;

            // Move the column from slot a, then update it in place
            // The update a - (p >> 16) is formed in one sum as
            // ((a << 16) + 0xffff - p) >> 16, which rounds the same way.
            wire signed [WB-1:0] b_re [0:3];
            wire signed [WB-1:0] b_im [0:3];
            wire signed [WP-1:0] t1;
            wire signed [WP-1:0] t2;
            wire signed [WP-1:0] t3;
            wire signed [WB-1:0] b_row_re = b_re[update_post_row];
            wire signed [WB-1:0] b_row_im = b_im[update_post_row];
            wire signed [WP-1:0] b_shifted_re = {{(WP-WB-16){b_row_re[WB-1]}}, b_row_re, 16'hffff};
            wire signed [WP-1:0] b_shifted_im = {{(WP-WB-16){b_row_im[WB-1]}}, b_row_im, 16'hffff};
            wire signed [WP-1:0] update_re = (b_shifted_re - t1 + t2) >>> 16;
            wire signed [WP-1:0] update_im = (b_shifted_im - t3 + t1 + t2) >>> 16;

            for (r = 0; r < 4; r = r + 1) begin : row
                reg signed [WB-1:0] held_re;
                reg signed [WB-1:0] held_im;

                always @(posedge clk_row[r]) begin
                    if (at_shift) begin
                        held_re <= a_wide_re[source][r];
                        held_im <= a_wide_im[source][r];
                    end else begin
                        held_re <= update_re[WB-1:0];
                        held_im <= update_im[WB-1:0];
                    end
                end

                assign b_re[r] = held_re;
                assign b_im[r] = held_im;

                assign a_out[(8 * g + 2 * r) * WB +: WB] = b_re[r];
                assign a_out[(8 * g + 2 * r + 1) * WB +: WB] = b_im[r];
            end

            // Accumulate the coefficient, then the norm
            // Both sums are of conj(x) y, whose parts are t1 + t2 and
            // t1 - t2 - t3.
            reg signed [WACC-1:0] acc_re;
            reg signed [WACC-1:0] acc_im;

            always @(posedge clk_acc) begin
                if (acc_clear) begin
                    acc_re <= {WACC{1'b0}};
                    acc_im <= {WACC{1'b0}};
                end else begin
                    acc_re <= acc_re + t1 + t2;
                    acc_im <= acc_im + t1 - t2 - t3;
                end
            end

            wire signed [WACC-1:0] rr_full_re = acc_re >>> 16;
            wire signed [WACC-1:0] rr_full_im = acc_im >>> 16;
            wire signed [WB-1:0] rr_re = rr_full_re[WB-1:0];
            wire signed [WB-1:0] rr_im = rr_full_im[WB-1:0];

            assign norm_out[g*WNO +: WNO] = acc_re[WNO-1:0];

            // Round the coefficient to the QR scale
            wire signed [WB-4:0] round_re = (rr_re + 8) >>> 4;
            wire signed [WB-4:0] round_im = (rr_im + 8) >>> 4;
            wire clamp_high_re = round_re > 8191;
            wire clamp_low_re = round_re < -8192;
            wire clamp_high_im = round_im > 8191;
            wire clamp_low_im = round_im < -8192;
            wire [13:0] part_re = clamp_high_re ? 14'h1fff : clamp_low_re ? 14'h2000 : round_re[13:0];
            wire [13:0] part_im = clamp_high_im ? 14'h1fff : clamp_low_im ? 14'h2000 : round_im[13:0];

            assign rr_clamps_re[g] = clamp_high_re | clamp_low_re;
            assign rr_clamps_im[g] = clamp_high_im | clamp_low_im;

            // Carry the label and the coefficients with the column
            reg [1:0] label;
            reg [27:0] coefficient;

            always @(posedge clk_shift) begin
                label <= label_a[2*source +: 2];
            end

            always @(posedge clk_attribute) begin
                coefficient <= {part_im, part_re};
            end

            assign label_out[2*g +: 2] = label;
            assign coefficients_out[28*(K+1)*g+28*K +: 28] = coefficient;

            if (K > 0) begin : carry
                reg [28*K-1:0] earlier;

                always @(posedge clk_shift) begin
                    earlier <= coefficients_a[28*K*source +: 28*K];
                end

                assign coefficients_out[28*(K+1)*g +: 28*K] = earlier;
            end

            // Choose the operands of the cycle
            // Coefficient and norm read one row of slot b, coefficient and
            // update one row of q. The sum of y is only needed for the
            // coefficient, which takes conj(q), and for the update.
            wire [3:0] b_read = {at[3] | at[14], at[2] | at[13], at[1] | at[12], at[0] | at[11]};
            wire [3:0] q_read = {at[3] | at[10], at[2] | at[9], at[1] | at[8], at[0] | at[7]};
            reg signed [WB-1:0] b_read_re;
            reg signed [WB-1:0] b_read_im;
            reg signed [17:0] q_read_re;
            reg signed [17:0] q_read_im;
            reg signed [18:0] q_read_sum;

            always @* begin
                b_read_re = {WB{1'b0}};
                b_read_im = {WB{1'b0}};
                q_read_re = 18'd0;
                q_read_im = 18'd0;
                q_read_sum = 19'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    b_read_re = b_read_re | ({WB{b_read[i]}} & b_re[i]);
                    b_read_im = b_read_im | ({WB{b_read[i]}} & b_im[i]);
                    q_read_re = q_read_re | ({18{q_read[i]}} & q_re[i]);
                    q_read_im = q_read_im | ({18{q_read[i]}} & q_im[i]);
                    q_read_sum = q_read_sum | ({19{q_read[i]}} & q_sum[i]);
                end
            end

            wire signed [WB:0] b_read_difference = b_read_re - b_read_im;
            wire signed [WB:0] rr_sum = rr_re + rr_im;

            reg signed [WX-1:0] x_re;
            reg signed [WX-1:0] x_im;
            reg signed [WX:0] x_sum;
            reg signed [WY-1:0] y_re;
            reg signed [WY-1:0] y_im;
            reg signed [WY:0] y_sum;

            always @* begin
                if (norm_issue) begin
                    x_re = b_read_re;
                    x_im = b_read_im;
                end else if (q_issue && g == 0) begin
                    x_re = a_wide_re[pivot][q_issue_row];
                    x_im = a_wide_im[pivot][q_issue_row];
                end else begin
                    x_re = q_read_re;
                    x_im = q_read_im;
                end
                x_sum = q_read_sum;
                if (update_issue) begin
                    y_re = rr_re;
                    y_im = rr_im;
                    y_sum = rr_sum;
                end else if (q_issue && g == 0) begin
                    y_re = {{(WY-18){1'b0}}, mant};
                    y_im = {{(WY-18){1'b0}}, mant};
                    y_sum = b_read_difference;
                end else begin
                    y_re = b_read_re;
                    y_im = b_read_im;
                    y_sum = b_read_difference;
                end
            end

            lra_sqrd_cmul #(.WX(WX), .WY(WY), .WP(WP)) u_cmul (
                .clk   (clk),
                .x_re  (x_re),
                .x_im  (x_im),
                .x_sum (x_sum),
                .y_re  (y_re),
                .y_im  (y_im),
                .y_sum (y_sum),
                .t1    (t1),
                .t2    (t2),
                .t3    (t3)
            );

            if (g == 0) begin : lead
                assign lead_re = t1;
                assign lead_im = t2;
            end
        end
    endgenerate

    assign order_out = order_b;
    assign r_columns_out = r_columns_b;
    assign zero_pivots_out = zero_pivots_b;
    assign saturations_out = saturations_b;
    assign meta_out = meta_b;

endmodule
