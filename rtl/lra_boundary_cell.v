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

    // New weights, in cycle e + 16
    output wire        weight,
    output wire        weight_slot,
    output wire        weight_epoch,
    output reg  [27:0] new_p,
    output reg  [27:0] new_q,
    output reg         zero_pivot,

    // Parameter words, in cycles e + 16 to e + 18
    output reg  [35:0] word,
    output reg  [4:0]  word_tag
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
    reg [27:0] p_kept [0:1];
    reg [27:0] q_kept [0:1];
    reg [29:0] product_kept [0:1];
    reg [29:0] bound_kept [0:1];

    // Stage 0: squares of mu, d[p] d[q], delta normalized
    wire signed [11:0] mu_re = mu[11:0];
    wire signed [11:0] mu_im = mu[23:12];
    wire [23:0] square_re;
    wire [23:0] square_im;
    wire [37:0] pq_product;

    lra_mul2 #(.WA(12), .WB(12)) u_square_re (
        .clk (clk), .en (1'b1), .a (mu_re), .b (mu_re), .p (square_re)
    );

    lra_mul2 #(.WA(12), .WB(12)) u_square_im (
        .clk (clk), .en (1'b1), .a (mu_im), .b (mu_im), .p (square_im)
    );

    lra_mul2 #(.WA(19), .WB(19)) u_mul_pq (
        .clk (clk), .en (1'b1),
        .a ({1'b0, weight_p[17:0]}), .b ({1'b0, weight_q[17:0]}), .p (pq_product)
    );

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
            p_kept[entry_slot] <= weight_p;
            q_kept[entry_slot] <= weight_q;
            delta_m <= delta_mantissa;
            delta_e <= {{6{delta_offset[5]}}, delta_offset} - 12'sd10;
        end
    end

    // Fields of the kept values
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

    // Stage 1: delta d[p]
    wire [37:0] y_product;

    lra_mul2 #(.WA(19), .WB(19)) u_mul_y (
        .clk (clk), .en (1'b1),
        .a ({1'b0, delta_m}), .b ({1'b0, p_m[slot[1]]}), .p (y_product)
    );

    // Stage 2: |mu|^2 normalized, d[p] d[q] normalized
    wire [23:0] mu_square = square_re + square_im;
    wire [17:0] musq_mantissa;
    wire signed [5:0] musq_offset;
    wire        musq_zero;

    lra_tile_normalize #(.W(24), .EW(6)) u_norm_musq (
        .value    (mu_square),
        .mantissa (musq_mantissa),
        .offset   (musq_offset),
        .zero     (musq_zero)
    );

    reg [17:0] musq_m;
    reg        musq_z;
    reg signed [11:0] musq_e;

    wire pq_top = pq_product[35];
    wire pq_zero = (p_m[slot[2]] == 18'd0) || (q_m[slot[2]] == 18'd0);
    wire [17:0] pq_m = pq_zero ? 18'd0 : pq_top ? pq_product[35:18] : pq_product[34:17];
    wire signed [11:0] pq_e = pq_zero ? 12'sd0 : p_e[slot[2]] + q_e[slot[2]] + 12'sd17 + {11'd0, pq_top};

    always @(posedge clk) begin
        if (valid[2]) begin
            musq_m <= musq_mantissa;
            musq_z <= musq_zero;
            musq_e <= {{6{musq_offset[5]}}, musq_offset} - 12'sd24;
            product_kept[slot[2]] <= {pq_e, pq_m};
        end
    end

    // Stage 3: |mu|^2 d[p], delta d[p] normalized
    wire [37:0] x_product;

    lra_mul2 #(.WA(19), .WB(19)) u_mul_x (
        .clk (clk), .en (1'b1),
        .a ({1'b0, musq_m}), .b ({1'b0, p_m[slot[3]]}), .p (x_product)
    );

    wire y_top = y_product[35];
    wire y_zero = (delta_m == 18'd0) || (p_m[slot[3]] == 18'd0);

    reg [17:0] y_m;
    reg signed [11:0] y_e;
    reg        x_z;
    reg signed [11:0] x_base;

    always @(posedge clk) begin
        if (valid[3]) begin
            y_m <= y_zero ? 18'd0 : y_top ? y_product[35:18] : y_product[34:17];
            y_e <= delta_e + p_e[slot[3]] + 12'sd17 + {11'd0, y_top};
            x_z <= musq_z || (p_m[slot[3]] == 18'd0);
            x_base <= musq_e + p_e[slot[3]] + 12'sd17;
        end
    end

    // Stage 5: B = fadd(d[q], X)
    wire x_top = x_product[35];
    wire [17:0] x_m = x_top ? x_product[35:18] : x_product[34:17];
    wire signed [11:0] x_e = x_base + {11'd0, x_top};
    wire [17:0] b_q_m = q_m[slot[5]];
    wire signed [11:0] b_q_e = q_e[slot[5]];
    wire b_q_zero = (b_q_m == 18'd0);
    wire signed [12:0] exponent_gap = {b_q_e[11], b_q_e} - {x_e[11], x_e};
    wire q_larger = !exponent_gap[12];
    wire [12:0] gap = q_larger ? exponent_gap : -exponent_gap;
    wire [17:0] larger_m = q_larger ? b_q_m : x_m;
    wire [17:0] smaller_m = q_larger ? x_m : b_q_m;
    wire [17:0] aligned_m = (gap >= 13'd18) ? 18'd0 : smaller_m >> gap[4:0];
    wire [18:0] sum_m = {1'b0, larger_m} + {1'b0, aligned_m};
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

    wire [18:0] recip_q;

    lra_recip u_recip (
        .clk (clk), .en (1'b1), .m (b_m), .q (recip_q)
    );

    // Stage 13: v normalized, gains and new d[q]
    wire [17:0] v_m = recip_q[18] ? 18'h20000 : recip_q[17:0];
    wire signed [11:0] bound_gains_e = bound_kept[slot[GAINS]][29:18];
    wire signed [11:0] v_e = -12'sd35 - bound_gains_e + {11'd0, recip_q[18]};
    wire [17:0] product_gains_m = product_kept[slot[GAINS]][17:0];
    wire [37:0] ga_product;
    wire [37:0] gb_product;
    wire [37:0] dq_product;

    lra_mul2 #(.WA(19), .WB(19)) u_mul_ga (
        .clk (clk), .en (1'b1),
        .a ({1'b0, p_m[slot[GAINS]]}), .b ({1'b0, v_m}), .p (ga_product)
    );

    lra_mul2 #(.WA(19), .WB(19)) u_mul_gb (
        .clk (clk), .en (1'b1),
        .a ({1'b0, q_m[slot[GAINS]]}), .b ({1'b0, v_m}), .p (gb_product)
    );

    lra_mul2 #(.WA(19), .WB(19)) u_mul_dq (
        .clk (clk), .en (1'b1),
        .a ({1'b0, product_gains_m}), .b ({1'b0, v_m}), .p (dq_product)
    );

    reg signed [11:0] v_e_kept;

    always @(posedge clk) begin
        if (valid[GAINS]) begin
            v_e_kept <= v_e;
        end
    end

    // Stage 15: gains normalized, gb flushed, products of mu and ga

    // A pivot below one QR unit squared is taken as zero
    wire [29:0] bound_words = bound_kept[slot[WORDS]];
    wire signed [11:0] bound_words_e = bound_words[29:18];
    wire zero_bound = (bound_words[17:0] == 18'd0) || (bound_words_e < -12'sd17);

    wire ga_top = ga_product[35];
    wire ga_zero = (ga_product[35:0] == 36'd0) || zero_bound;
    wire [17:0] ga_m = ga_zero ? 18'd0 : ga_top ? ga_product[35:18] : ga_product[34:17];
    wire signed [11:0] ga_e = ga_zero ? 12'sd0 : p_e[slot[WORDS]] + v_e_kept + 12'sd17 + {11'd0, ga_top};

    wire gb_top = gb_product[35];
    wire gb_zero = (gb_product[35:0] == 36'd0);
    wire signed [11:0] gb_raw_e = q_e[slot[WORDS]] + v_e_kept + 12'sd17 + {11'd0, gb_top};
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
            gb_m = gb_top ? gb_product[35:18] : gb_product[34:17];
            gb_e = gb_raw_e;
        end
    end

    wire dq_top = dq_product[35];
    wire dq_zero = (dq_product[35:0] == 36'd0);
    wire [17:0] dq_m = dq_zero ? 18'd0 : dq_top ? dq_product[35:18] : dq_product[34:17];
    wire signed [11:0] dq_e = dq_zero ? 12'sd0 : product_kept[slot[WORDS]][29:18] + v_e_kept + 12'sd17 + {11'd0, dq_top};

    wire [23:0] mu_words = mu_kept[slot[WORDS]];
    wire signed [12:0] gain_re_in = {mu_words[11], mu_words[11:0]};
    wire signed [12:0] gain_im_in = -{mu_words[23], mu_words[23:12]};
    wire [31:0] gain_re;
    wire [31:0] gain_im;

    lra_mul2 #(.WA(13), .WB(19)) u_mul_gain_re (
        .clk (clk), .en (1'b1), .a (gain_re_in), .b ({1'b0, ga_m}), .p (gain_re)
    );

    lra_mul2 #(.WA(13), .WB(19)) u_mul_gain_im (
        .clk (clk), .en (1'b1), .a (gain_im_in), .b ({1'b0, ga_m}), .p (gain_im)
    );

    wire [5:0] ga_field = ga_e[5:0] + 6'd17;
    wire [5:0] gb_field = gb_e[5:0] + 6'd50;
    reg  [35:0] word0;
    reg  [17:0] gb_kept;

    always @(posedge clk) begin
        if (valid[WORDS]) begin
            word0 <= {mu_words, ga_field, gb_field};
            gb_kept <= gb_m;
            zero_pivot <= zero_bound;
            if (zero_bound) begin
                new_p <= q_kept[slot[WORDS]];
                new_q <= p_kept[slot[WORDS]];
            end else begin
                new_p <= {bound_words[27:18], bound_words[17:0]};
                new_q <= {dq_e[9:0], dq_m};
            end
        end
    end

    assign weight = valid[WORDS+1];
    assign weight_slot = slot[WORDS+1];
    assign weight_epoch = epoch[WORDS+1];

    // Stages 16 to 18: words 0, 1 and 2
    wire [17:0] gain_re_part = gain_re[29:12];
    wire [17:0] gain_im_part = gain_im[29:12];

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
