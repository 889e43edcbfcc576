// Sorted QR

module lra_sqrd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [383:0] in_data,
    input  wire [11:0]  in_tag,
    input  wire         in_last,
    input  wire [9:0]   in_delta,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [254:0] out_word,
    output wire [2:0]   out_zero_pivots,
    output wire [4:0]   out_saturations
);

    // Count the beat of 19 cycles
    reg  [4:0] phase;
    reg  [18:0] beat;
    reg        run;
    reg        started;
    reg  [2:0] valid_a;
    reg  [2:0] valid_b;
    reg        out_full;
    reg        out_done;

    wire take = out_valid & out_ready;
    wire load_output = run & valid_b[2] & beat[15];

    wire [4:0] phase_next = !run ? phase : (phase == 5'd18) ? 5'd0 : phase + 5'd1;

    reg        started_next;
    reg  [2:0] valid_a_next;
    reg  [2:0] valid_b_next;
    reg        out_full_next;
    integer k;

    // Move the matrices at the boundaries
    // Step k moves at the end of phase 18 - k and the output stage at the
    // end of phase 15. A slot b is emptied by the step after it.
    always @* begin
        started_next = started;
        if (run && beat[0]) begin
            started_next = in_valid;
        end else if (run && beat[18]) begin
            started_next = 1'b0;
        end

        valid_a_next = valid_a;
        valid_b_next = valid_b;
        for (k = 0; k < 3; k = k + 1) begin
            if (run && beat[18-k]) begin
                valid_b_next[k] = valid_a[k];
                if (k == 0) begin
                    valid_a_next[k] = started & in_valid;
                end else begin
                    valid_a_next[k] = valid_b[k-1];
                    valid_b_next[k-1] = 1'b0;
                end
            end
        end
        if (load_output) begin
            valid_b_next[2] = 1'b0;
        end

        out_full_next = out_full;
        if (load_output) begin
            out_full_next = 1'b1;
        end else if (take) begin
            out_full_next = 1'b0;
        end
    end

    // Hold every stage while the output is still full at its boundary
    // The hold is decided a cycle ahead, so that out_ready reaches only this
    // register and not the enables of the whole unit.
    wire output_next = run ? beat[14] : beat[15];
    wire run_next = !(output_next && valid_b_next[2] && out_full_next);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 5'd0;
            beat <= 19'd1;
            run <= 1'b1;
            started <= 1'b0;
            valid_a <= 3'd0;
            valid_b <= 3'd0;
            out_full <= 1'b0;
            out_done <= 1'b0;
        end else begin
            phase <= phase_next;
            if (run) begin
                beat <= {beat[17:0], beat[18]};
            end
            run <= run_next;
            started <= started_next;
            valid_a <= valid_a_next;
            valid_b <= valid_b_next;
            out_full <= out_full_next;
            if (load_output) begin
                out_done <= 1'b0;
            end else if (run && out_full && beat[4]) begin
                out_done <= 1'b1;
            end
        end
    end

    // Offer nothing in reset, including the cycle in which rst_n falls
    assign in_ready = rst_n & run & started & beat[18];
    assign out_valid = rst_n & out_full & out_done;

    // Gate the clocks of the steps and the output stage
    wire test_enable = scan_en | test_mode;
    wire [3:0] gate_enable;
    wire [3:0] gated_clk;

    assign gate_enable[0] = run & (started | valid_a[0] | valid_b[0]);
    assign gate_enable[1] = run & (valid_b[0] | valid_a[1] | valid_b[1]);
    assign gate_enable[2] = run & (valid_b[1] | valid_a[2] | valid_b[2]);
    assign gate_enable[3] = run & (valid_b[2] | out_full);

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gate
            lra_clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable[g]),
                .test_enable (test_enable),
                .gated_clk   (gated_clk[g])
            );
        end
    endgenerate

    // Square the input while it waits
    // Entry e = phase - 1 is squared in phases 1 to 16, and the norms are
    // complete when step 0 chooses its pivot in phase 0. The stream holds
    // the word unchanged until it is taken in phase 18.
    wire [3:0] issue_entry = phase - 5'd1;
    wire [23:0] entry = in_data[24*issue_entry +: 24];
    wire [23:0] square_re;
    wire [23:0] square_im;

    lra_mul2 #(.WA(12), .WB(12)) u_square_re (
        .clk (gated_clk[0]),
        .en  (1'b1),
        .a   (entry[11:0]),
        .b   (entry[11:0]),
        .p   (square_re)
    );

    lra_mul2 #(.WA(12), .WB(12)) u_square_im (
        .clk (gated_clk[0]),
        .en  (1'b1),
        .a   (entry[23:12]),
        .b   (entry[23:12]),
        .p   (square_im)
    );

    wire [25:0] entry_norm = square_re + square_im;
    wire [25:0] input_norm [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : input_column
            wire clk_norm;

            lra_clock_gate u_gate_norm (
                .clk         (gated_clk[0]),
                .enable      (beat[3+4*g] | beat[4+4*g] | beat[5+4*g] | beat[6+4*g]),
                .test_enable (test_enable),
                .gated_clk   (clk_norm)
            );

            reg [25:0] norm;

            always @(posedge clk_norm) begin
                if (beat[3+4*g]) begin
                    norm <= entry_norm;
                end else begin
                    norm <= norm + entry_norm;
                end
            end

            assign input_norm[g] = norm;
        end
    endgenerate

    // Connect steps 0 to 2
    wire [37:0] sqrt_x_0;
    wire [37:0] sqrt_x_1;
    wire [37:0] sqrt_x_2;
    wire [17:0] recip_m_0;
    wire [17:0] recip_m_1;
    wire [17:0] recip_m_2;
    wire [18:0] sqrt_root;
    wire [18:0] recip_q;

    wire [3*34-1:0] norm_0;
    wire [3*8*18-1:0] a_0;
    wire [3*2-1:0] label_0;
    wire [3*28-1:0] coefficients_0;
    wire [1:0] order_0;
    wire [13:0] r_columns_0;
    wire [2:0] zero_pivots_0;
    wire [4:0] saturations_0;
    wire [22:0] meta_0;

    wire [2*36-1:0] norm_1;
    wire [2*8*19-1:0] a_1;
    wire [2*2-1:0] label_1;
    wire [2*56-1:0] coefficients_1;
    wire [3:0] order_1;
    wire [55:0] r_columns_1;
    wire [2:0] zero_pivots_1;
    wire [4:0] saturations_1;
    wire [22:0] meta_1;

    wire [37:0] norm_2;
    wire [1:0] label_2;
    wire [83:0] coefficients_2;
    wire [5:0] order_2;
    wire [125:0] r_columns_2;
    wire [2:0] zero_pivots_2;
    wire [4:0] saturations_2;
    wire [22:0] meta_2;

    lra_sqrd_step #(.K(0)) u_step_0 (
        .clk              (gated_clk[0]),
        .test_enable      (test_enable),
        .beat             (beat),
        .norm_in          ({input_norm[3], 8'd0, input_norm[2], 8'd0, input_norm[1], 8'd0, input_norm[0], 8'd0}),
        .a_in             (in_data),
        .label_in         (8'd0),
        .coefficients_in  (28'd0),
        .order_in         (2'd0),
        .r_columns_in     (14'd0),
        .zero_pivots_in   (3'd0),
        .saturations_in   (5'd0),
        .meta_in          ({in_delta, in_last, in_tag}),
        .sqrt_x           (sqrt_x_0),
        .sqrt_root        (sqrt_root),
        .recip_m          (recip_m_0),
        .recip_q          (recip_q),
        .norm_out         (norm_0),
        .a_out            (a_0),
        .label_out        (label_0),
        .coefficients_out (coefficients_0),
        .order_out        (order_0),
        .r_columns_out    (r_columns_0),
        .zero_pivots_out  (zero_pivots_0),
        .saturations_out  (saturations_0),
        .meta_out         (meta_0)
    );

    lra_sqrd_step #(.K(1)) u_step_1 (
        .clk              (gated_clk[1]),
        .test_enable      (test_enable),
        .beat             (beat),
        .norm_in          (norm_0),
        .a_in             (a_0),
        .label_in         (label_0),
        .coefficients_in  ({28'd0, coefficients_0}),
        .order_in         ({2'd0, order_0}),
        .r_columns_in     ({14'd0, r_columns_0}),
        .zero_pivots_in   (zero_pivots_0),
        .saturations_in   (saturations_0),
        .meta_in          (meta_0),
        .sqrt_x           (sqrt_x_1),
        .sqrt_root        (sqrt_root),
        .recip_m          (recip_m_1),
        .recip_q          (recip_q),
        .norm_out         (norm_1),
        .a_out            (a_1),
        .label_out        (label_1),
        .coefficients_out (coefficients_1),
        .order_out        (order_1),
        .r_columns_out    (r_columns_1),
        .zero_pivots_out  (zero_pivots_1),
        .saturations_out  (saturations_1),
        .meta_out         (meta_1)
    );

    lra_sqrd_step #(.K(2)) u_step_2 (
        .clk              (gated_clk[2]),
        .test_enable      (test_enable),
        .beat             (beat),
        .norm_in          (norm_1),
        .a_in             (a_1),
        .label_in         (label_1),
        .coefficients_in  ({28'd0, coefficients_1}),
        .order_in         ({2'd0, order_1}),
        .r_columns_in     ({14'd0, r_columns_1}),
        .zero_pivots_in   (zero_pivots_1),
        .saturations_in   (saturations_1),
        .meta_in          (meta_1),
        .sqrt_x           (sqrt_x_2),
        .sqrt_root        (sqrt_root),
        .recip_m          (recip_m_2),
        .recip_q          (recip_q),
        .norm_out         (norm_2),
        .a_out            (),
        .label_out        (label_2),
        .coefficients_out (coefficients_2),
        .order_out        (order_2),
        .r_columns_out    (r_columns_2),
        .zero_pivots_out  (zero_pivots_2),
        .saturations_out  (saturations_2),
        .meta_out         (meta_2)
    );

    // Share the square root and the reciprocal, one step in each phase
    reg [37:0] sqrt_x;
    reg [17:0] recip_m;

    always @* begin
        sqrt_x = ({38{beat[1]}} & sqrt_x_0)
            | ({38{beat[0]}} & sqrt_x_1)
            | ({38{beat[18]}} & sqrt_x_2)
            | ({38{beat[17]}} & norm_2);
        recip_m = ({18{beat[8]}} & recip_m_0)
            | ({18{beat[7]}} & recip_m_1)
            | ({18{beat[6]}} & recip_m_2);
    end

    lra_isqrt #(.W(38), .LEAD(4)) u_isqrt (
        .clk  (clk),
        .en   (run),
        .x    (sqrt_x),
        .root (sqrt_root)
    );

    lra_recip #(.LEAD(4)) u_recip (
        .clk (clk),
        .en  (run),
        .m   (recip_m),
        .q   (recip_q)
    );

    // Complete the word with step 3
    // The last norm enters the square root in phase 17 and its root returns
    // in phase 4.
    reg [223:0] r_word;
    reg [7:0] order_word;
    reg [22:0] meta_word;
    reg [2:0] zero_pivot_count;
    reg [4:0] saturation_count;

    wire [18:0] last_rho = sqrt_root;
    wire [15:0] last_rounded = ({1'b0, last_rho} + 20'd8) >> 4;
    wire last_clamped = last_rounded > 16'd8191;

    wire clk_word;

    lra_clock_gate u_gate_word (
        .clk         (gated_clk[3]),
        .enable      (load_output | (out_full & beat[4] & !out_done)),
        .test_enable (test_enable),
        .gated_clk   (clk_word)
    );

    // Place the columns of R in the word, then add r[3][3]
    always @(posedge clk_word) begin
        if (load_output) begin
            r_word[13:0] <= r_columns_2[13:0];
            r_word[27:14] <= r_columns_2[27:14];
            r_word[41:28] <= r_columns_2[69:56];
            r_word[83:56] <= r_columns_2[55:28];
            r_word[111:84] <= r_columns_2[97:70];
            r_word[139:112] <= coefficients_2[27:0];
            r_word[167:140] <= r_columns_2[125:98];
            r_word[195:168] <= coefficients_2[55:28];
            r_word[223:196] <= coefficients_2[83:56];
            order_word <= {label_2, order_2};
            meta_word <= meta_2;
            zero_pivot_count <= zero_pivots_2;
            saturation_count <= saturations_2;
        end else begin
            r_word[55:42] <= last_clamped ? 14'd8191 : last_rounded[13:0];
            zero_pivot_count <= zero_pivot_count + (last_rho[18:3] == 16'd0);
            saturation_count <= saturation_count + last_clamped;
        end
    end

    assign out_word = {meta_word, order_word, r_word};
    assign out_zero_pivots = zero_pivot_count;
    assign out_saturations = saturation_count;

endmodule
