// Unload conversion from a bank into the output register

module lra_tile_unload (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    output reg          busy,
    output wire         done,

    input  wire [311:0] u,
    input  wire [111:0] d,
    input  wire [319:0] t,
    input  wire [30:0]  side,
    input  wire [3:0]   zero_pivots,
    input  wire [5:0]   saturations,

    output reg  [382:0] result
);

    // The square root takes ROOT_LATENCY cycles, from steps 1 to 4, and the
    // twelve parts of R take one multiplier, one part a step
    localparam ROOT_LATENCY = 7;
    localparam ROOT = ROOT_LATENCY + 1;
    localparam ISSUE = ROOT + 1;
    localparam PRODUCT = ISSUE + 3;
    localparam WRITE = PRODUCT + 1;
    localparam LAST = WRITE + 11;

    reg [4:0] step;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 5'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            step <= 5'd0;
        end else if (busy) begin
            step <= step + 5'd1;
            if (step == LAST) begin
                busy <= 1'b0;
            end
        end
    end

    assign done = busy && (step == LAST);

    function [1:0] row_of;
        input [3:0] part;
        begin
            row_of = (part < 6) ? 2'd0 : (part < 10) ? 2'd1 : 2'd2;
        end
    endfunction

    // Align each weight to an even exponent, one row a step
    wire [1:0]  align_row = step[1:0];
    wire [17:0] weight_mantissa = d[28*align_row +: 18];
    wire signed [9:0] weight_exponent = d[28*align_row + 18 +: 10];
    wire        odd = weight_exponent[0];
    wire signed [9:0] even_exponent = weight_exponent - $signed({9'd0, odd});

    reg  [18:0] root_in;
    reg  signed [9:0] half [0:3];

    always @(posedge clk) begin
        if (busy && step < 4) begin
            root_in <= odd ? {weight_mantissa, 1'b0} : {1'b0, weight_mantissa};
            half[align_row] <= even_exponent >>> 1;
        end
    end

    wire [18:0] root;

    lra_isqrt #(.W(37)) u_isqrt (
        .clk  (clk),
        .en   (1'b1),
        .x    ({root_in, 18'd0}),
        .root (root)
    );

    // s of each row, one a step from step ROOT
    wire [1:0]  root_row = step - ROOT;
    wire        taking_root = busy && step >= ROOT && step < ROOT + 4;

    reg [17:0] scale [0:3];
    reg signed [11:0] scale_exponent [0:3];

    always @(posedge clk) begin
        if (taking_root) begin
            scale[root_row] <= root[18] ? root[18:1] : root[17:0];
            scale_exponent[root_row] <= {{2{half[root_row][9]}}, half[root_row]} - 12'sd9 + {11'd0, root[18]};
        end
    end

    // Diagonal of R, rounded in the step after s: rnd(x, s) is ((x >> (s - 1)) + 1) >> 1
    wire [1:0] diagonal_row = root_row - 2'd1;
    wire       taking_diagonal = busy && step >= ROOT + 1 && step < ROOT + 5;
    wire [17:0] diagonal_m = scale[diagonal_row];
    wire signed [12:0] diagonal_shift = 13'sd2 - {scale_exponent[diagonal_row][11], scale_exponent[diagonal_row]};
    reg  [17:0] diagonal_half;
    reg  [18:0] diagonal_round;
    reg  [11:0] diagonal;
    reg         diagonal_clamp;

    always @* begin
        diagonal_half = 18'd0;
        diagonal_round = 19'd0;
        if (diagonal_m == 18'd0) begin
            diagonal = 12'd0;
            diagonal_clamp = 1'b0;
        end else if (diagonal_shift <= 0) begin
            diagonal = 12'h7ff;
            diagonal_clamp = 1'b1;
        end else if (diagonal_shift > 13'sd19) begin
            diagonal = 12'd0;
            diagonal_clamp = 1'b0;
        end else begin
            diagonal_half = diagonal_m >> (diagonal_shift - 1);
            diagonal_round = ({1'b0, diagonal_half} + 19'd1) >> 1;
            diagonal_clamp = (diagonal_round > 19'd2047);
            diagonal = diagonal_clamp ? 12'h7ff : diagonal_round[11:0];
        end
    end

    // One multiplier: parts of U times s from step ISSUE
    wire [3:0] issue_part = step - ISSUE;
    reg  [25:0] operand_a;
    reg  [18:0] operand_b;

    always @(posedge clk) begin
        operand_a <= u[26*issue_part +: 26];
        operand_b <= {1'b0, scale[row_of(issue_part)]};
    end

    wire [44:0] product;

    lra_mul2 #(.WA(26), .WB(19)) u_mul (
        .clk (clk),
        .en  (1'b1),
        .a   (operand_a),
        .b   (operand_b),
        .p   (product)
    );

    // Decode the shift of each product a step before it arrives
    wire [3:0] next_part = step - (PRODUCT - 1);
    wire [1:0] next_row = row_of(next_part);
    wire signed [12:0] next_shift = 13'sd14 - {scale_exponent[next_row][11], scale_exponent[next_row]};
    wire signed [12:0] next_shift_less = next_shift - 13'sd1;
    reg  [5:0]  shift_right;
    reg         shift_left;
    reg         shift_out;

    always @(posedge clk) begin
        shift_right <= next_shift_less[5:0];
        shift_left <= (next_shift <= 0);
        shift_out <= (next_shift > 13'sd45);
    end

    // Shift right by s - 1 in the step the product arrives, round and clamp in the next
    reg  signed [44:0] halved;
    reg         halved_zero;
    reg         halved_clamp;

    always @(posedge clk) begin
        halved_zero <= 1'b0;
        halved_clamp <= 1'b0;
        halved <= 45'sd0;
        if (product == 45'd0) begin
            halved_zero <= 1'b1;
        end else if (shift_left) begin
            // Every nonzero product is at least 2^17, so a left shift always clamps
            halved_clamp <= 1'b1;
            halved <= $signed(product);
        end else if (shift_out) begin
            halved_zero <= 1'b1;
        end else begin
            halved <= $signed(product) >>> shift_right;
        end
    end

    wire signed [45:0] rounded = ($signed({halved[44], halved}) + 46'sd1) >>> 1;
    wire upper_clamp = halved_clamp || (!halved_zero && ((rounded > 46'sd2047) || (rounded < -46'sd2048)));
    wire [11:0] upper = halved_zero ? 12'd0 : upper_clamp ? (halved[44] ? 12'h800 : 12'h7ff) : rounded[11:0];

    wire [3:0] upper_part = step - WRITE;
    wire       writing_upper = busy && step >= WRITE;

    // T clamped to 5 bits in step 1, its clamps counted in step 2
    reg [159:0] t_out;
    reg [31:0]  t_clamps;
    integer i;
    integer j;
    integer part;
    reg signed [9:0] t_part;

    always @* begin
        t_out = 160'd0;
        t_clamps = 32'd0;
        for (i = 0; i < 4; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                for (part = 0; part < 2; part = part + 1) begin
                    t_part = t[20*(4*i + j) + 10*part +: 10];
                    if (t_part > 10'sd15) begin
                        t_out[10*(4*j + i) + 5*part +: 5] = 5'h0f;
                        t_clamps[8*i + 2*j + part] = 1'b1;
                    end else if (t_part < -10'sd16) begin
                        t_out[10*(4*j + i) + 5*part +: 5] = 5'h10;
                        t_clamps[8*i + 2*j + part] = 1'b1;
                    end else begin
                        t_out[10*(4*j + i) + 5*part +: 5] = t_part[4:0];
                    end
                end
            end
        end
    end

    wire taking_t = busy && (step == 5'd1);

    // Count clamps, starting from the bank's count and the clamps of T
    reg  [31:0] t_clamps_kept;
    reg  [6:0] t_count;
    reg  [6:0] clamps;
    integer n;

    always @* begin
        t_count = {1'b0, saturations};
        for (n = 0; n < 32; n = n + 1) begin
            t_count = t_count + {6'd0, t_clamps_kept[n]};
        end
    end

    wire [6:0] clamps_step = clamps
                           + {6'd0, taking_diagonal & diagonal_clamp}
                           + {6'd0, writing_upper & upper_clamp};

    always @(posedge clk) begin
        if (taking_t) begin
            t_clamps_kept <= t_clamps;
        end
        if (start && !busy) begin
            clamps <= {1'b0, saturations};
        end else if (busy && step == 5'd2) begin
            clamps <= (t_count > 7'd63) ? 7'd63 : t_count;
        end else if (busy) begin
            clamps <= (clamps_step > 7'd63) ? 7'd63 : clamps_step;
        end
    end

    // Output register, its fields decoded so that no write shifts
    integer field;

    always @(posedge clk) begin
        if (!rst_n) begin
            result <= 383'd0;
        end else begin
            if (taking_t) begin
                result[179:20] <= t_out;
            end
            for (field = 0; field < 4; field = field + 1) begin
                if (taking_diagonal && diagonal_row == field) begin
                    result[180 + 12*field +: 12] <= diagonal;
                end
            end
            for (field = 0; field < 12; field = field + 1) begin
                if (writing_upper && upper_part == field) begin
                    result[228 + 12*field +: 12] <= upper;
                end
            end
            if (done) begin
                result[11:0] <= side[11:0];
                result[19:12] <= side[19:12];
                result[372] <= side[20];
                result[376:373] <= zero_pivots;
                result[382:377] <= (clamps_step > 7'd63) ? 6'd63 : clamps_step[5:0];
            end
        end
    end

endmodule
