// Load conversion from the QR word into a bank

module lra_tile_load (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [254:0] qr,
    output reg          busy,
    output wire         done,

    output reg  [5:0]   u_we,
    output reg  [311:0] u_wd,
    output reg  [3:0]   d_we,
    output reg  [111:0] d_wd,
    output wire [15:0]  t_we,
    output wire [319:0] t_wd,
    output wire         side_we,
    output wire [30:0]  side_wd,
    output wire         zero_pivots_we,
    output wire [3:0]   zero_pivots_wd,
    output wire         saturations_we,
    output wire [5:0]   saturations_wd
);

    // The reciprocal takes RECIP_LATENCY cycles, from steps 1 to 4
    localparam RECIP_LATENCY = 7;
    localparam GAIN = RECIP_LATENCY + 1;
    localparam ISSUE = GAIN + 1;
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

    // Fields of the QR word
    wire signed [13:0] diagonal [0:3];
    wire signed [13:0] upper_re [0:5];
    wire signed [13:0] upper_im [0:5];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : diagonal_field
            assign diagonal[g] = qr[14*g +: 14];
        end
        for (g = 0; g < 6; g = g + 1) begin : upper_field
            assign upper_re[g] = qr[56 + 28*g +: 14];
            assign upper_im[g] = qr[70 + 28*g +: 14];
        end
    endgenerate

    // Row of each upper entry: r01 r02 r03 r12 r13 r23
    function [1:0] row_of;
        input [2:0] entry;
        begin
            row_of = (entry < 3) ? 2'd0 : (entry < 5) ? 2'd1 : 2'd2;
        end
    endfunction

    // Normalize the diagonal, one row a cycle
    wire [1:0]  norm_row = step[1:0];
    wire signed [13:0] norm_value = diagonal[norm_row];
    wire        norm_positive = !norm_value[13] && (norm_value != 14'sd0);
    wire [17:0] norm_mantissa;
    wire signed [5:0] norm_offset;

    lra_tile_normalize #(.W(13), .EW(6)) u_norm_diagonal (
        .value    (norm_value[12:0]),
        .mantissa (norm_mantissa),
        .offset   (norm_offset),
        .zero     ()
    );

    reg [17:0] recip_in;
    reg [4:0]  length [0:3];
    reg [3:0]  positive;

    always @(posedge clk) begin
        if (busy && step < 4) begin
            recip_in <= norm_mantissa;
            length[norm_row] <= norm_offset + 6'sd18;
            positive[norm_row] <= norm_positive;
        end
    end

    // Reciprocal and square of the diagonal
    wire [18:0] recip_out;

    lra_recip u_recip (
        .clk (clk),
        .en  (1'b1),
        .m   (recip_in),
        .q   (recip_out)
    );

    wire [1:0]  square_row = step - 5'd1;
    wire [27:0] square;

    lra_mul2 #(.WA(14), .WB(14)) u_square (
        .clk (clk),
        .en  (1'b1),
        .a   (diagonal[square_row]),
        .b   (diagonal[square_row]),
        .p   (square)
    );

    // Weights, written in steps 3 to 6
    wire [1:0]  weight_row = step - 5'd3;
    wire [17:0] weight_mantissa;
    wire signed [5:0] weight_offset;

    lra_tile_normalize #(.W(26), .EW(6)) u_norm_square (
        .value    (square[25:0]),
        .mantissa (weight_mantissa),
        .offset   (weight_offset),
        .zero     ()
    );

    integer n;

    always @* begin
        d_we = 4'd0;
        d_wd = 112'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (busy && step >= 3 && step <= 6 && weight_row == n) begin
                d_we[n] = 1'b1;
                if (positive[n]) begin
                    d_wd[28*n +: 28] = {{4{weight_offset[5]}}, weight_offset, weight_mantissa};
                end
            end
        end
    end

    // Gains w of each row, one a cycle from step GAIN
    reg [17:0] gain [0:3];
    reg [4:0]  shift [0:3];
    wire [1:0] gain_row = step - GAIN;

    always @(posedge clk) begin
        if (busy && step >= GAIN && step < GAIN + 4) begin
            gain[gain_row] <= recip_out[18] ? 18'h20000 : recip_out[17:0];
            shift[gain_row] <= 5'd5 + length[gain_row] - {4'd0, recip_out[18]};
        end
    end

    // Products of the upper entries, one entry a cycle from step ISSUE
    wire [2:0]  issue_entry = step - ISSUE;
    wire [1:0]  issue_row = row_of(step - ISSUE);
    wire [32:0] product_re;
    wire [32:0] product_im;

    lra_mul2 #(.WA(14), .WB(19)) u_mul_re (
        .clk (clk),
        .en  (1'b1),
        .a   (upper_re[issue_entry]),
        .b   ({1'b0, gain[issue_row]}),
        .p   (product_re)
    );

    lra_mul2 #(.WA(14), .WB(19)) u_mul_im (
        .clk (clk),
        .en  (1'b1),
        .a   (upper_im[issue_entry]),
        .b   ({1'b0, gain[issue_row]}),
        .p   (product_im)
    );

    // Entries of U, written from step WRITE
    wire [2:0] write_entry = step - WRITE;
    wire [1:0] write_row = row_of(step - WRITE);
    wire signed [32:0] scaled_re = $signed(product_re) >>> shift[write_row];
    wire signed [32:0] scaled_im = $signed(product_im) >>> shift[write_row];
    wire clamp_re = (scaled_re > 33'sd33554431) || (scaled_re < -33'sd33554432);
    wire clamp_im = (scaled_im > 33'sd33554431) || (scaled_im < -33'sd33554432);
    wire [25:0] value_re = clamp_re ? {scaled_re[32], {25{~scaled_re[32]}}} : scaled_re[25:0];
    wire [25:0] value_im = clamp_im ? {scaled_im[32], {25{~scaled_im[32]}}} : scaled_im[25:0];
    wire writing_u = busy && step >= WRITE;

    always @* begin
        u_we = 6'd0;
        u_wd = 312'd0;
        for (n = 0; n < 6; n = n + 1) begin
            if (writing_u && write_entry == n) begin
                u_we[n] = 1'b1;
                if (positive[write_row]) begin
                    u_wd[52*n +: 52] = {value_im, value_re};
                end
            end
        end
    end

    // Count clamps of the rows that are kept
    reg [3:0] clamps;

    always @(posedge clk) begin
        if (start && !busy) begin
            clamps <= 4'd0;
        end else if (writing_u && positive[write_row]) begin
            clamps <= clamps + {3'd0, clamp_re} + {3'd0, clamp_im};
        end
    end

    // Identity T, side fields and counts
    generate
        for (g = 0; g < 16; g = g + 1) begin : identity
            assign t_wd[20*g +: 20] = (g % 5 == 0) ? 20'd1 : 20'd0;
        end
    endgenerate

    wire first = busy && (step == 5'd0);

    assign t_we = {16{first}};
    assign side_we = first;
    assign side_wd = {qr[254:245], qr[244], qr[231:224], qr[243:232]};
    assign zero_pivots_we = done;
    assign zero_pivots_wd = {3'd0, ~positive[0]} + {3'd0, ~positive[1]}
                          + {3'd0, ~positive[2]} + {3'd0, ~positive[3]};
    assign saturations_we = done;
    assign saturations_wd = {2'd0, clamps};

endmodule
