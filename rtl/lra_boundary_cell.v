// Boundary cell of the Givens array

module lra_boundary_cell (
    input  wire        clk,
    input  wire        rst_n,

    // Pair entry
    input  wire        entry,
    input  wire        entry_slot,
    input  wire        entry_epoch,
    input  wire [23:0] mu,
    input  wire [27:0] weight_p,
    input  wire [27:0] weight_q,
    input  wire [9:0]  delta,

    // Lovász decision, in cycle e + 7
    output reg         decide,
    output reg         decide_slot,
    output reg         decide_swap,
    output reg         decide_epoch,
    output reg  [1:0]  swap,

    // New weights, in cycle e + 17
    output wire        weight,
    output wire        weight_slot,
    output wire        weight_epoch,
    output reg  [27:0] new_p,
    output reg  [27:0] new_q,
    output reg         zero_pivot,

    // Parameter words, in cycles e + 16 to e + 18
    output reg  [35:0] word,
    output reg  [4:0]  word_tag,

    // Reciprocal lent to the load unit in cycles in which no pair takes it
    output wire        share_busy,
    input  wire [17:0] share_m,
    output wire [18:0] share_q
);

    // The reciprocal takes RECIP_LATENCY cycles from stage 6
    localparam RECIP_LATENCY = 7;
    localparam GAINS = 6 + RECIP_LATENCY;
    localparam WORDS = GAINS + 2;
    localparam STAGES = WORDS + 3;

    // Stage valid, slot and epoch
    reg [STAGES:1] valid;
    reg [STAGES:1] slot;
    reg [STAGES:1] epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {STAGES{1'b0}};
        end else begin
            valid <= {valid[STAGES-1:1], entry};
        end
        slot <= {slot[STAGES-1:1], entry_slot};
        epoch <= {epoch[STAGES-1:1], entry_epoch};
    end

    // Values kept per pair
    reg [23:0] mu_kept [0:1];
    reg [12:0] im_negated_kept [0:1];
    reg [27:0] p_kept [0:1];
    reg [27:0] q_kept [0:1];
    reg [29:0] product_kept [0:1];
    reg [29:0] bound_kept [0:1];

    wire [17:0] p_m [0:1];
    wire [17:0] q_m [0:1];
    wire signed [11:0] p_e [0:1];
    wire signed [11:0] q_e [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : kept
            assign p_m[g] = p_kept[g][17:0];
            assign q_m[g] = q_kept[g][17:0];
            assign p_e[g] = {{2{p_kept[g][27]}}, p_kept[g][27:18]};
            assign q_e[g] = {{2{q_kept[g][27]}}, q_kept[g][27:18]};
        end
    endgenerate

    // Normalize an unsigned product of two F18 mantissas (35 or 36 bits)
    function [18:0] product_mantissa;
        input [37:0] product;
        begin
            product_mantissa = product[35] ? {1'b1, product[35:18]} : {1'b0, product[34:17]};
        end
    endfunction

    // Stage 0: partial squares of mu, delta normalized
    // Each part of mu is cut in three slices to keep this stage shallow, and
    // stage 1 sums all six products.
    wire signed [11:0] mu_re = mu[11:0];
    wire signed [11:0] mu_im = mu[23:12];

    reg signed [16:0] re_low;
    reg signed [16:0] re_middle;
    reg signed [15:0] re_high;
    reg signed [16:0] im_low;
    reg signed [16:0] im_middle;
    reg signed [15:0] im_high;

    always @(posedge clk) begin
        re_low <= mu_re * $signed({1'b0, mu_re[3:0]});
        re_middle <= mu_re * $signed({1'b0, mu_re[7:4]});
        re_high <= mu_re * $signed(mu_re[11:8]);
        im_low <= mu_im * $signed({1'b0, mu_im[3:0]});
        im_middle <= mu_im * $signed({1'b0, mu_im[7:4]});
        im_high <= mu_im * $signed(mu_im[11:8]);
    end

    // Stage 1: |mu|^2
    wire signed [24:0] square_sum = ($signed(re_high) <<< 8) + ($signed(re_middle) <<< 4) + $signed(re_low)
                                  + ($signed(im_high) <<< 8) + ($signed(im_middle) <<< 4) + $signed(im_low);
    reg [23:0] mu_square;

    always @(posedge clk) begin
        mu_square <= square_sum[23:0];
    end

    wire [17:0] delta_mantissa;
    wire signed [5:0] delta_offset;

    lra_tile_normalize #(.W(10), .EW(6)) u_norm_delta (
        .value    (delta),
        .mantissa (delta_mantissa),
        .offset   (delta_offset),
        .zero     ()
    );

    reg [17:0] delta_m;
    reg signed [11:0] delta_e;

    always @(posedge clk) begin
        if (entry) begin
            mu_kept[entry_slot] <= mu;
            im_negated_kept[entry_slot] <= -{mu_im[11], mu_im};
            p_kept[entry_slot] <= weight_p;
            q_kept[entry_slot] <= weight_q;
            delta_m <= delta_mantissa;
            delta_e <= {{6{delta_offset[5]}}, delta_offset} - 12'sd10;
        end
    end

    // Multipliers
    // Multiplier G takes delta d[p] in stage 1, |mu|^2 d[p] in 3, d[p] v in 13
    // and re(mu) ga in 15. Multiplier H takes d[p] d[q] in stage 2, d[p] d[q] v
    // in 14, d[q] v in 13 and -im(mu) ga in 15. Pairs enter three cycles apart,
    // so no two pairs meet on a multiplier.
    reg  [17:0] musq_m;
    reg  [17:0] v_kept;
    reg         ga_known_zero;
    wire [23:0] mu_words = mu_kept[slot[WORDS]];
    wire [12:0] im_negated = im_negated_kept[slot[WORDS]];
    wire [17:0] ga_m;

    // v = frecip(B): the quotient is 2^18 only where B.m = 2^17
    wire [18:0] recip_q;
    wire [17:0] v_m = {recip_q[18] | recip_q[17], recip_q[16:0]};

    // One-hot selects, so that v and ga, which arrive late, pass a single AND-OR
    // Each operand takes its own copy of the stage bits, which keeps the
    // fan-out of every select to one operand.
    reg [3:0] g_left_select;
    reg [3:0] g_right_select;
    reg [3:0] h_left_select;
    reg [3:0] h_right_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            g_left_select <= 4'd0;
            g_right_select <= 4'd0;
            h_left_select <= 4'd0;
            h_right_select <= 4'd0;
        end else begin
            g_left_select <= {valid[WORDS-1], valid[GAINS-1], valid[2], entry};
            g_right_select <= {valid[WORDS-1], valid[GAINS-1], valid[2], entry};
            h_left_select <= {valid[WORDS-1], valid[GAINS], valid[GAINS-1], valid[1]};
            h_right_select <= {valid[WORDS-1], valid[GAINS], valid[GAINS-1], valid[1]};
        end
    end

    wire [18:0] g_left = ({19{g_left_select[0]}} & {1'b0, delta_m})
                       | ({19{g_left_select[1]}} & {1'b0, musq_m})
                       | ({19{g_left_select[2]}} & {1'b0, p_m[slot[GAINS]]})
                       | ({19{g_left_select[3]}} & {{7{mu_words[11]}}, mu_words[11:0]});
    wire [18:0] g_right = ({19{g_right_select[0]}} & {1'b0, p_m[slot[1]]})
                        | ({19{g_right_select[1]}} & {1'b0, p_m[slot[3]]})
                        | ({19{g_right_select[2]}} & {1'b0, v_m})
                        | ({19{g_right_select[3]}} & {1'b0, ga_m});
    wire [18:0] h_left = ({19{h_left_select[0]}} & {1'b0, p_m[slot[2]]})
                       | ({19{h_left_select[1]}} & {1'b0, q_m[slot[GAINS]]})
                       | ({19{h_left_select[2]}} & {1'b0, product_kept[slot[GAINS+1]][17:0]})
                       | ({19{h_left_select[3]}} & {{6{im_negated[12]}}, im_negated});
    wire [18:0] h_right = ({19{h_right_select[0]}} & {1'b0, q_m[slot[2]]})
                        | ({19{h_right_select[1]}} & {1'b0, v_m})
                        | ({19{h_right_select[2]}} & {1'b0, v_kept})
                        | ({19{h_right_select[3]}} & {1'b0, ga_m});

    wire [37:0] product_g;
    wire [37:0] product_h;

    lra_mul2 #(.WA(19), .WB(19)) u_mul_g (
        .clk (clk), .en (1'b1), .a (g_left), .b (g_right), .p (product_g)
    );

    lra_mul2 #(.WA(19), .WB(19)) u_mul_h (
        .clk (clk), .en (1'b1), .a (h_left), .b (h_right), .p (product_h)
    );

    // Stage 2: |mu|^2 normalized
    wire [17:0] musq_mantissa;
    wire signed [5:0] musq_offset;
    wire        musq_zero;

    lra_tile_normalize #(.W(24), .EW(6)) u_norm_musq (
        .value    (mu_square),
        .mantissa (musq_mantissa),
        .offset   (musq_offset),
        .zero     (musq_zero)
    );

    reg        musq_z;
    reg signed [11:0] musq_e;

    always @(posedge clk) begin
        if (valid[2]) begin
            musq_m <= musq_mantissa;
            musq_z <= musq_zero;
            musq_e <= {{6{musq_offset[5]}}, musq_offset} - 12'sd24;
        end
    end

    // Stage 3: delta d[p] normalized, alignment of B prepared
    wire [18:0] y_norm = product_mantissa(product_g);
    wire y_zero = (delta_m == 18'd0) || (p_m[slot[3]] == 18'd0);
    wire signed [11:0] x_base_now = musq_e + p_e[slot[3]] + 12'sd17;
    wire signed [12:0] gap_now = {q_e[slot[3]][11], q_e[slot[3]]} - {x_base_now[11], x_base_now};

    reg [17:0] y_m;
    reg signed [11:0] y_e;
    reg        x_z;
    reg signed [11:0] x_base;
    reg signed [12:0] gap;

    always @(posedge clk) begin
        if (valid[3]) begin
            y_m <= y_zero ? 18'd0 : y_norm[17:0];
            y_e <= delta_e + p_e[slot[3]] + 12'sd17 + {11'd0, y_norm[18]};
            x_z <= musq_z || (p_m[slot[3]] == 18'd0);
            x_base <= x_base_now;
            gap <= gap_now;
        end
    end

    // Stage 4: d[p] d[q] normalized
    wire [18:0] pq_norm = product_mantissa(product_h);
    wire pq_zero = (p_m[slot[4]] == 18'd0) || (q_m[slot[4]] == 18'd0);
    wire [17:0] pq_m = pq_zero ? 18'd0 : pq_norm[17:0];
    wire signed [11:0] pq_e = pq_zero ? 12'sd0 : p_e[slot[4]] + q_e[slot[4]] + 12'sd17 + {11'd0, pq_norm[18]};

    always @(posedge clk) begin
        if (valid[4]) begin
            product_kept[slot[4]] <= {pq_e, pq_m};
        end
    end

    // Stage 5: B = fadd(d[q], X)
    // With gap = q.e - (x.e - top), X shifted right by its distance to d[q] is
    // the product shifted by 17 + gap whatever its top bit, and d[q] shifted
    // by the distance to X is d[q] shifted by -gap or -gap + 1.
    wire [18:0] x_norm = product_mantissa(product_g);
    wire        x_top = x_norm[18];
    wire [17:0] x_m = x_norm[17:0];
    wire signed [11:0] x_e = x_base + {11'd0, x_top};
    wire [17:0] b_q_m = q_m[slot[5]];
    wire signed [11:0] b_q_e = q_e[slot[5]];
    wire b_q_zero = (b_q_m == 18'd0);
    wire q_larger = !gap[12] && (gap != 13'sd0 || !x_top);
    wire [12:0] q_distance = -gap + {12'd0, x_top};
    wire [35:0] x_shifted = product_g[35:0] >> (gap[5:0] + 6'd17);
    wire [17:0] x_aligned = (gap >= 13'sd19) ? 18'd0 : x_shifted[17:0];
    wire [17:0] q_aligned = (q_distance >= 13'd18) ? 18'd0 : b_q_m >> q_distance[4:0];
    wire [18:0] sum_m = q_larger ? {1'b0, b_q_m} + {1'b0, x_aligned} : {1'b0, x_m} + {1'b0, q_aligned};
    wire signed [11:0] sum_e = (q_larger ? b_q_e : x_e) + {11'd0, sum_m[18]};

    reg [17:0] bound_m;
    reg signed [11:0] bound_e;

    always @* begin
        if (x_z) begin
            bound_m = b_q_m;
            bound_e = b_q_zero ? 12'sd0 : b_q_e;
        end else if (b_q_zero) begin
            bound_m = x_m;
            bound_e = x_e;
        end else begin
            bound_m = sum_m[18] ? sum_m[18:1] : sum_m[17:0];
            bound_e = sum_e;
        end
    end

    always @(posedge clk) begin
        if (valid[5]) begin
            bound_kept[slot[5]] <= {bound_e, bound_m};
        end
    end

    // Stage 6: Lovász compare and reciprocal of B
    wire [17:0] b_m = bound_kept[slot[6]][17:0];
    wire signed [11:0] b_e = bound_kept[slot[6]][29:18];
    wire b_zero = (b_m == 18'd0);
    wire y_z = (y_m == 18'd0);
    wire lovasz = (b_zero || y_z) ? (b_zero && !y_z) :
                  (b_e < y_e) || ((b_e == y_e) && (b_m < y_m));

    always @(posedge clk) begin
        if (!rst_n) begin
            decide <= 1'b0;
        end else begin
            decide <= valid[6];
        end
        if (valid[6]) begin
            decide_slot <= slot[6];
            decide_swap <= lovasz;
            decide_epoch <= epoch[6];
            swap[slot[6]] <= lovasz;
        end
    end

    // The reciprocal takes B in the cycle after its sum, and the load's
    // mantissa in any other cycle
    reg [17:0] recip_in;

    always @(posedge clk) begin
        recip_in <= valid[5] ? bound_m : share_m;
    end

    assign share_busy = valid[5];
    assign share_q = recip_q;

    lra_recip u_recip (
        .clk (clk), .en (1'b1), .m (recip_in), .q (recip_q)
    );

    // Stage 13: v normalized, products d[p] v and d[q] v
    wire signed [11:0] bound_gains_e = bound_kept[slot[GAINS]][29:18];
    wire [29:0] bound_gains = bound_kept[slot[GAINS]];

    reg signed [11:0] v_e;
    reg        zero_bound;

    always @(posedge clk) begin
        if (valid[GAINS]) begin
            v_kept <= v_m;
            v_e <= -12'sd35 - bound_gains_e + {11'd0, recip_q[18]};
            ga_known_zero <= (p_m[slot[GAINS]] == 18'd0) || (bound_gains[17:0] == 18'd0) || (bound_gains_e < -12'sd17);
            zero_bound <= (bound_gains[17:0] == 18'd0) || (bound_gains_e < -12'sd17);
        end
    end

    // Stage 15: gains normalized, gb flushed, products of mu and ga
    // A pivot below one QR unit squared is taken as zero; ga is zero there or
    // where d[p] is zero, and v is never zero otherwise
    wire [18:0] ga_norm = product_mantissa(product_g);
    wire signed [11:0] ga_e = ga_known_zero ? 12'sd0 : p_e[slot[WORDS]] + v_e + 12'sd17 + {11'd0, ga_norm[18]};

    assign ga_m = ga_known_zero ? 18'd0 : ga_norm[17:0];

    wire [18:0] gb_norm = product_mantissa(product_h);
    wire gb_zero = (q_m[slot[WORDS]] == 18'd0);
    wire signed [11:0] gb_raw_e = q_e[slot[WORDS]] + v_e + 12'sd17 + {11'd0, gb_norm[18]};
    reg  [17:0] gb_m;
    reg  signed [11:0] gb_e;

    always @* begin
        if (zero_bound) begin
            gb_m = 18'h20000;
            gb_e = -12'sd17;
        end else if (gb_zero || gb_raw_e < -12'sd50) begin
            gb_m = 18'd0;
            gb_e = 12'sd0;
        end else begin
            gb_m = gb_norm[17:0];
            gb_e = gb_raw_e;
        end
    end

    wire [5:0] ga_field = ga_e[5:0] + 6'd17;
    wire [5:0] gb_field = gb_e[5:0] + 6'd50;
    reg  [35:0] word0;
    reg  [17:0] gb_kept;
    reg  signed [11:0] v_e_late;

    always @(posedge clk) begin
        if (valid[WORDS]) begin
            word0 <= {mu_words, ga_field, gb_field};
            gb_kept <= gb_m;
            v_e_late <= v_e;
        end
    end

    // Stage 16: new weights
    wire [29:0] bound_late = bound_kept[slot[WORDS+1]];
    wire signed [11:0] bound_late_e = bound_late[29:18];
    wire zero_late = (bound_late[17:0] == 18'd0) || (bound_late_e < -12'sd17);
    wire [18:0] dq_norm = product_mantissa(product_h);
    wire dq_zero = (product_h[35:0] == 36'd0);
    wire signed [11:0] dq_e = product_kept[slot[WORDS+1]][29:18] + v_e_late + 12'sd17 + {11'd0, dq_norm[18]};

    always @(posedge clk) begin
        if (valid[WORDS+1]) begin
            zero_pivot <= zero_late;
            if (zero_late) begin
                new_p <= q_kept[slot[WORDS+1]];
                new_q <= p_kept[slot[WORDS+1]];
            end else begin
                new_p <= {bound_late[27:18], bound_late[17:0]};
                new_q <= dq_zero ? 28'd0 : {dq_e[9:0], dq_norm[17:0]};
            end
        end
    end

    assign weight = valid[WORDS+2];
    assign weight_slot = slot[WORDS+2];
    assign weight_epoch = epoch[WORDS+2];

    // Stages 16 to 18: words 0, 1 and 2
    wire [17:0] gain_re_part = product_g[29:12];
    wire [17:0] gain_im_part = product_h[29:12];

    always @* begin
        word = 36'd0;
        word_tag = 5'd0;
        if (valid[WORDS+1]) begin
            word = word0;
            word_tag = {1'b1, epoch[WORDS+1], slot[WORDS+1], 2'd0};
        end else if (valid[WORDS+2]) begin
            word = {gain_im_part[17:6], gain_re_part[17:6], gain_im_part[5:0], gain_re_part[5:0]};
            word_tag = {1'b1, epoch[WORDS+2], slot[WORDS+2], 2'd1};
        end else if (valid[WORDS+3]) begin
            word = {12'd0, gb_kept[17:6], 6'd0, gb_kept[5:0]};
            word_tag = {1'b1, epoch[WORDS+3], slot[WORDS+3], 2'd2};
        end
    end

endmodule
