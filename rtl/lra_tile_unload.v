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

    // The square root takes ROOT_LATENCY cycles, from steps 1 to 4
    localparam ROOT_LATENCY = 7;
    localparam ROOT = ROOT_LATENCY + 1;
    localparam ISSUE = ROOT + 1;
    localparam WRITE = ISSUE + 2;
    localparam LAST = WRITE + 5;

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
        input [2:0] entry;
        begin
            row_of = (entry < 3) ? 2'd0 : (entry < 5) ? 2'd1 : 2'd2;
        end
    endfunction

    // Align each weight to an even exponent, one row a cycle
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

    // Square root of the aligned mantissa
    wire [18:0] root;

    lra_isqrt #(.W(37)) u_isqrt (
        .clk  (clk),
        .en   (1'b1),
        .x    ({root_in, 18'd0}),
        .root (root)
    );

    // s of each row, one a cycle from step ROOT
    wire [1:0]  root_row = step - ROOT;
    wire [17:0] root_mantissa = root[18] ? root[18:1] : root[17:0];
    wire signed [11:0] root_exponent = {{2{half[root_row][9]}}, half[root_row]} - 12'sd9 + {11'd0, root[18]};
    wire        root_zero = (root == 19'd0);
    wire        taking_root = busy && step >= ROOT && step < ROOT + 4;

    reg [17:0] scale [0:3];
    reg signed [11:0] scale_exponent [0:3];

    always @(posedge clk) begin
        if (taking_root) begin
            scale[root_row] <= root_mantissa;
            scale_exponent[root_row] <= root_exponent;
        end
    end

    // Diagonal of R
    wire signed [12:0] diagonal_shift = 13'sd2 - {root_exponent[11], root_exponent};
    reg  [11:0] diagonal;
    reg         diagonal_clamp;
    reg  [18:0] diagonal_round;

    always @* begin
        diagonal_round = 19'd0;
        if (root_zero) begin
            diagonal = 12'd0;
            diagonal_clamp = 1'b0;
        end else if (diagonal_shift <= 0) begin
            diagonal = 12'h7ff;
            diagonal_clamp = 1'b1;
        end else if (diagonal_shift > 13'sd19) begin
            diagonal = 12'd0;
            diagonal_clamp = 1'b0;
        end else begin
            diagonal_round = ({1'b0, root_mantissa} + (19'd1 << (diagonal_shift - 1))) >> diagonal_shift;
            diagonal_clamp = (diagonal_round > 19'd2047);
            diagonal = diagonal_clamp ? 12'h7ff : diagonal_round[11:0];
        end
    end

    // Products of U and s, one entry a cycle from step ISSUE
    wire [2:0]  issue_entry = step - ISSUE;
    wire [1:0]  issue_row = row_of(step - ISSUE);
    wire [44:0] product_re;
    wire [44:0] product_im;

    lra_mul2 #(.WA(26), .WB(19)) u_mul_re (
        .clk (clk),
        .en  (1'b1),
        .a   (u[52*issue_entry +: 26]),
        .b   ({1'b0, scale[issue_row]}),
        .p   (product_re)
    );

    lra_mul2 #(.WA(26), .WB(19)) u_mul_im (
        .clk (clk),
        .en  (1'b1),
        .a   (u[52*issue_entry + 26 +: 26]),
        .b   ({1'b0, scale[issue_row]}),
        .p   (product_im)
    );

    // Upper R, rounded and clamped from step WRITE
    wire [2:0] write_entry = step - WRITE;
    wire [1:0] write_row = row_of(step - WRITE);
    wire signed [12:0] upper_shift = 13'sd14 - {scale_exponent[write_row][11], scale_exponent[write_row]};
    wire writing_upper = busy && step >= WRITE;

    wire [11:0] upper_re;
    wire [11:0] upper_im;
    wire        clamp_re;
    wire        clamp_im;

    lra_tile_round u_round_re (
        .value (product_re),
        .shift (upper_shift),
        .out   (upper_re),
        .clamp (clamp_re)
    );

    lra_tile_round u_round_im (
        .value (product_im),
        .shift (upper_shift),
        .out   (upper_im),
        .clamp (clamp_im)
    );

    // T clamped to 5 bits, written with the last step
    reg [159:0] t_out;
    reg [5:0]   t_clamps;
    integer i;
    integer j;
    integer part;
    reg signed [9:0] t_part;

    always @* begin
        t_out = 160'd0;
        t_clamps = 6'd0;
        for (i = 0; i < 4; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                for (part = 0; part < 2; part = part + 1) begin
                    t_part = t[20*(4*i + j) + 10*part +: 10];
                    if (t_part > 10'sd15) begin
                        t_out[10*(4*j + i) + 5*part +: 5] = 5'h0f;
                        t_clamps = t_clamps + 6'd1;
                    end else if (t_part < -10'sd16) begin
                        t_out[10*(4*j + i) + 5*part +: 5] = 5'h10;
                        t_clamps = t_clamps + 6'd1;
                    end else begin
                        t_out[10*(4*j + i) + 5*part +: 5] = t_part[4:0];
                    end
                end
            end
        end
    end

    // Count clamps, starting from the bank's count
    reg  [6:0] clamps;
    wire [6:0] clamps_step = clamps
                           + {6'd0, taking_root & diagonal_clamp}
                           + {6'd0, writing_upper & clamp_re}
                           + {6'd0, writing_upper & clamp_im};
    wire [6:0] clamps_total = clamps_step + {1'b0, t_clamps};

    always @(posedge clk) begin
        if (start && !busy) begin
            clamps <= {1'b0, saturations};
        end else if (busy) begin
            clamps <= (clamps_step > 7'd63) ? 7'd63 : clamps_step;
        end
    end

    // Output register
    wire [1:0] diagonal_row = root_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            result <= 383'd0;
        end else begin
            if (taking_root) begin
                result[180 + 12*diagonal_row +: 12] <= diagonal;
            end
            if (writing_upper) begin
                result[228 + 24*write_entry +: 24] <= {upper_im, upper_re};
            end
            if (done) begin
                result[11:0] <= side[11:0];
                result[19:12] <= side[19:12];
                result[179:20] <= t_out;
                result[372] <= side[20];
                result[376:373] <= zero_pivots;
                result[382:377] <= (clamps_total > 7'd63) ? 6'd63 : clamps_total[5:0];
            end
        end
    end

endmodule
