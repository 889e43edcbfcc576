// Load conversion from the QR word into a bank

module lra_tile_load (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [254:0] qr,
    output reg          busy,
    output wire         done,

    // Reciprocal of the boundary cell, free where share_busy is low
    input  wire         share_busy,
    output wire [17:0]  share_m,
    input  wire [18:0]  share_q,

    output reg  [5:0]   u_we,
    output reg  [311:0] u_wd,
    output reg  [3:0]   d_we,
    output reg  [111:0] d_wd,
    output wire [3:0]   t_we,
    output wire [319:0] t_wd,
    output wire         side_we,
    output wire [30:0]  side_wd,
    output wire         zero_pivots_we,
    output wire [3:0]   zero_pivots_wd,
    output wire         saturations_we,
    output wire [5:0]   saturations_wd
);

    // A reciprocal is on hand SHARE_LATENCY cycles after it is handed over:
    // one cycle into the boundary cell's register and seven in the divider
    localparam SHARE_LATENCY = 8;

    reg [4:0] step;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 5'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            step <= 5'd0;
        end else if (busy) begin
            if (step != 5'd31) begin
                step <= step + 5'd1;
            end
            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // Fields of the QR word, parts of U in the order r01 r02 r03 r12 r13 r23
    wire signed [13:0] diagonal [0:3];
    wire signed [13:0] upper [0:11];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : diagonal_field
            assign diagonal[g] = qr[14*g +: 14];
        end
        for (g = 0; g < 12; g = g + 1) begin : upper_field
            assign upper[g] = qr[56 + 14*g +: 14];
        end
    endgenerate

    function [1:0] row_of;
        input [3:0] part;
        begin
            row_of = (part < 6) ? 2'd0 : (part < 10) ? 2'd1 : 2'd2;
        end
    endfunction

    // Normalize the diagonal, one row a step in steps 0 to 3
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

    reg [17:0] mantissa [0:3];
    reg [4:0]  length [0:3];
    reg [3:0]  positive;

    always @(posedge clk) begin
        if (busy && step < 4) begin
            mantissa[norm_row] <= norm_mantissa;
            length[norm_row] <= norm_offset + 6'sd18;
            positive[norm_row] <= norm_positive;
        end
    end

    // Hand each row over in a cycle in which the boundary cell leaves the reciprocal free
    reg  [2:0] asked;
    wire       ask = busy && (asked < 3'd4) && (step > {2'd0, asked}) && !share_busy;

    assign share_m = mantissa[asked[1:0]];

    reg [SHARE_LATENCY:1] pending;
    reg [1:0] pending_row [1:SHARE_LATENCY];
    integer stage;

    // Clear the hand-offs in flight in reset. A reset shorter than the
    // divider would otherwise leave a stale reciprocal for the next load.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= {SHARE_LATENCY{1'b0}};
        end else begin
            pending <= {pending[SHARE_LATENCY-1:1], ask};
        end
    end

    always @(posedge clk) begin
        if (start && !busy) begin
            asked <= 3'd0;
        end else if (ask) begin
            asked <= asked + 3'd1;
        end
        pending_row[1] <= asked[1:0];
        for (stage = 2; stage <= SHARE_LATENCY; stage = stage + 1) begin
            pending_row[stage] <= pending_row[stage-1];
        end
    end

    // Gains w of each row, as their reciprocals arrive
    reg [17:0] gain [0:3];
    reg [4:0]  shift [0:3];
    reg [3:0]  gained;
    wire [1:0] gain_row = pending_row[SHARE_LATENCY];

    always @(posedge clk) begin
        if (start && !busy) begin
            gained <= 4'd0;
        end else if (busy && pending[SHARE_LATENCY]) begin
            gain[gain_row] <= share_q[18] ? 18'h20000 : share_q[17:0];
            shift[gain_row] <= 5'd5 + length[gain_row] - {4'd0, share_q[18]};
            gained[gain_row] <= 1'b1;
        end
    end

    // One multiplier: squares of the diagonal in steps 1 to 4, then the parts
    // of U, each once the gain of its row is on hand
    reg  [3:0]  part;
    wire [1:0]  part_row = row_of(part);
    wire        squaring = busy && step >= 1 && step <= 4;
    wire        issue = busy && step > 4 && (part < 4'd12) && gained[part_row];
    wire [1:0]  square_row = step - 5'd1;
    reg  [13:0] operand_a;
    reg  [18:0] operand_b;

    always @(posedge clk) begin
        if (start && !busy) begin
            part <= 4'd0;
        end else if (issue) begin
            part <= part + 4'd1;
        end
        operand_a <= squaring ? diagonal[square_row] : upper[part];
        operand_b <= squaring ? {{5{diagonal[square_row][13]}}, diagonal[square_row]} : {1'b0, gain[part_row]};
    end

    wire [32:0] product;

    lra_mul2 #(.WA(14), .WB(19)) u_mul (
        .clk (clk),
        .en  (1'b1),
        .a   (operand_a),
        .b   (operand_b),
        .p   (product)
    );

    // Products come out three cycles after their operands are taken, and a
    // reset drops those in flight like the reciprocals
    reg [3:1] ready;
    reg [3:0] ready_part [1:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 3'd0;
        end else begin
            ready <= {ready[2:1], issue};
        end
    end

    always @(posedge clk) begin
        ready_part[1] <= part;
        ready_part[2] <= ready_part[1];
        ready_part[3] <= ready_part[2];
    end

    // Weights, written in steps 4 to 7
    wire [1:0]  weight_row = step - 5'd4;
    wire [17:0] weight_mantissa;
    wire signed [5:0] weight_offset;

    lra_tile_normalize #(.W(26), .EW(6)) u_norm_square (
        .value    (product[25:0]),
        .mantissa (weight_mantissa),
        .offset   (weight_offset),
        .zero     ()
    );

    integer n;

    always @* begin
        d_we = 4'd0;
        d_wd = 112'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (busy && step >= 4 && step < 8 && weight_row == n) begin
                d_we[n] = 1'b1;
                if (positive[n]) begin
                    d_wd[28*n +: 28] = {{4{weight_offset[5]}}, weight_offset, weight_mantissa};
                end
            end
        end
    end

    // Parts of U, scaled and clamped; an entry is written with its imaginary part
    wire [3:0] result_part = ready_part[3];
    wire [1:0] result_row = row_of(result_part);
    wire signed [32:0] scaled = $signed(product) >>> shift[result_row];
    wire clamp = positive[result_row] && ((scaled > 33'sd33554431) || (scaled < -33'sd33554432));
    wire [25:0] value = clamp ? {scaled[32], {25{~scaled[32]}}} : scaled[25:0];
    wire writing = busy && ready[3];

    reg [25:0] value_re;

    always @(posedge clk) begin
        if (writing && !result_part[0]) begin
            value_re <= value;
        end
    end

    integer k;

    always @* begin
        u_we = 6'd0;
        u_wd = 312'd0;
        for (k = 0; k < 6; k = k + 1) begin
            if (writing && result_part[0] && result_part[3:1] == k) begin
                u_we[k] = 1'b1;
                if (positive[result_row]) begin
                    u_wd[52*k +: 52] = {value, value_re};
                end
            end
        end
    end

    assign done = writing && (result_part == 4'd11);

    // Count clamps of the rows that are kept
    reg [3:0] clamps;

    always @(posedge clk) begin
        if (start && !busy) begin
            clamps <= 4'd0;
        end else if (writing && clamp) begin
            clamps <= clamps + 4'd1;
        end
    end

    // Identity T, side fields and counts
    generate
        for (g = 0; g < 16; g = g + 1) begin : identity
            assign t_wd[20*g +: 20] = (g % 5 == 0) ? 20'd1 : 20'd0;
        end
    endgenerate

    wire first = busy && (step == 5'd0);

    assign t_we = {4{first}};
    assign side_we = first;
    assign side_wd = {qr[254:245], qr[244], qr[231:224], qr[243:232]};
    assign zero_pivots_we = done;
    assign zero_pivots_wd = {3'd0, ~positive[0]} + {3'd0, ~positive[1]}
                          + {3'd0, ~positive[2]} + {3'd0, ~positive[3]};
    assign saturations_we = done;
    assign saturations_wd = {2'd0, clamps} + {5'd0, clamp};

endmodule
