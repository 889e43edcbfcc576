// Size reduction and exchange of U and T

module lra_tile_size_reduce (
    input  wire         clk,
    input  wire         busy,
    input  wire         odd,
    input  wire [4:0]   cycle,

    input  wire [311:0] u,
    input  wire [319:0] t,

    // Swap decision of each pair, held by the boundary cell
    input  wire [1:0]   swap,

    // Products on the multipliers of rotation cell 2
    output wire         borrow,
    output wire [51:0]  borrow_x,
    output wire [29:0]  borrow_m,
    input  wire [137:0] borrow_products,

    output reg  [5:0]   u_we,
    output reg  [311:0] u_wd,
    output reg  [3:0]   t_we,
    output reg  [319:0] t_wd,
    output reg  [4:0]   saturations
);

    // Writes of the low pair (0, 1) or (1, 2) and of the high pair (2, 3)
    localparam WRITE_ODD = 8;
    localparam WRITE_EVEN = 9;
    localparam WRITE_HIGH = 14;

    // Entries of U: u01 u02 u03 u12 u13 u23
    localparam U01 = 0;
    localparam U02 = 1;
    localparam U03 = 2;
    localparam U12 = 3;
    localparam U13 = 4;
    localparam U23 = 5;

    function [51:0] entry;
        input [311:0] bus;
        input integer n;
        begin
            entry = bus[52*n +: 52];
        end
    endfunction

    function [19:0] t_entry;
        input [319:0] bus;
        input integer row;
        input integer column;
        begin
            t_entry = bus[20*(4*row + column) +: 20];
        end
    endfunction

    // Reduced coefficient: the low 12 bits of u[p][q], sign-extended
    function [51:0] reduced;
        input [51:0] value;
        begin
            reduced = {{14{value[37]}}, value[37:26], {14{value[11]}}, value[11:0]};
        end
    endfunction

    // Rounding m = (mu + 2048) >> 12, part by part
    function [29:0] round_mu;
        input [51:0] value;
        reg signed [14:0] m_re;
        reg signed [14:0] m_im;
        begin
            m_re = $signed({value[25], value[25:12]}) + $signed({14'd0, value[11]});
            m_im = $signed({value[51], value[51:38]}) + $signed({14'd0, value[37]});
            round_mu = {m_im, m_re};
        end
    endfunction

    // Sign-extend a T entry to the width of U
    function [51:0] widen;
        input [19:0] value;
        begin
            widen = {{16{value[19]}}, value[19:10], {16{value[9]}}, value[9:0]};
        end
    endfunction

    // Coefficients of the low and the high pair
    wire [29:0] m_low_now = round_mu(odd ? entry(u, U01) : entry(u, U12));
    wire [29:0] m_high_now = round_mu(entry(u, U23));

    reg [29:0] m_low;
    reg [29:0] m_high;

    always @(posedge clk) begin
        if (busy && cycle == 5'd0) begin
            m_low <= m_low_now;
            m_high <= m_high_now;
        end
    end

    // One complex product a cycle, its operands taken from the bank a cycle
    // before they go to rotation cell 2, whose multipliers are idle until
    // cycle 17. Odd phase: T rows of the low pair in cycles 0 to 3, u[0][2]
    // and u[1][2] in 4 and 5, T rows of the high pair in 6 to 9. Even phase:
    // T rows in cycles 0 to 3, u[0][1] in 4. Each result is clamped four
    // cycles after its operands are taken.
    wire [1:0] p_low = odd ? 2'd0 : 2'd1;
    wire [1:0] row_high = cycle[1:0] - 2'd2;
    reg  [51:0] operand_next;
    reg  [29:0] coefficient_next;

    always @* begin
        operand_next = 52'd0;
        coefficient_next = m_low;
        if (odd) begin
            if (cycle < 5'd4) begin
                operand_next = widen(t_entry(t, cycle[1:0], 0));
                coefficient_next = (cycle == 5'd0) ? m_low_now : m_low;
            end else if (cycle < 5'd6) begin
                operand_next = (cycle == 5'd4) ? entry(u, U02) : entry(u, U12);
                coefficient_next = m_high;
            end else begin
                operand_next = widen(t_entry(t, row_high, 2));
                coefficient_next = m_high;
            end
        end else begin
            if (cycle < 5'd4) begin
                operand_next = widen(t_entry(t, cycle[1:0], 1));
                coefficient_next = (cycle == 5'd0) ? m_low_now : m_low;
            end else begin
                operand_next = entry(u, U01);
            end
        end
    end

    reg [51:0] operand;
    reg [29:0] coefficient;
    reg        operand_valid;

    always @(posedge clk) begin
        operand <= operand_next;
        coefficient <= coefficient_next;
        operand_valid <= busy && (odd ? cycle < 5'd10 : cycle < 5'd5);
    end

    assign borrow = operand_valid;
    assign borrow_x = operand;
    assign borrow_m = coefficient;

    // Complex product from the three real ones
    wire [93:0] product;

    lra_tile_cmul #(.WK(46)) u_cmul (
        .products (borrow_products),
        .product  (product)
    );

    wire [46:0] product_re = product[46:0];
    wire [46:0] product_im = product[93:47];

    // Minuends of the result in hand, four cycles after its operand
    wire [4:0] done = cycle - 5'd4;
    wire       done_u = odd ? (done == 5'd4 || done == 5'd5) : (done == 5'd4);
    wire       done_t_low = (done < 5'd4);
    wire       done_t_high = odd && (done >= 5'd6) && (done < 5'd10);
    wire [1:0] done_row = done_t_high ? done[1:0] - 2'd2 : done[1:0];
    wire [1:0] done_column = done_t_high ? 2'd3 : p_low + 2'd1;

    wire [51:0] u_minuend = !odd ? entry(u, U02) : (done == 5'd4) ? entry(u, U03) : entry(u, U13);
    wire [51:0] u_difference;
    wire [1:0]  u_clamp;

    lra_tile_subtract #(.W(26), .WP(47)) u_subtract_u (
        .minuend    (u_minuend),
        .product    (product),
        .difference (u_difference),
        .clamp      (u_clamp)
    );

    wire [19:0] t_difference;
    wire [1:0]  t_clamp;

    // A product with T stays below 2^24, so its low 27 bits are exact
    lra_tile_subtract #(.W(10), .WP(27)) u_subtract_t (
        .minuend    (t_entry(t, done_row, done_column)),
        .product    ({product_im[26:0], product_re[26:0]}),
        .difference (t_difference),
        .clamp      (t_clamp)
    );

    reg [51:0] u_row0;
    reg [51:0] u_row1;
    reg [1:0]  u_row0_clamp;
    reg [1:0]  u_row1_clamp;
    reg [79:0] t_new_low;
    reg [79:0] t_new_high;
    reg [7:0]  t_clamp_low;
    reg [7:0]  t_clamp_high;

    always @(posedge clk) begin
        if (busy && done_u) begin
            if (done == 5'd4) begin
                u_row0 <= u_difference;
                u_row0_clamp <= u_clamp;
            end else begin
                u_row1 <= u_difference;
                u_row1_clamp <= u_clamp;
            end
        end
    end

    // Keep each row of T, with the row decoded so that no write shifts
    integer row;

    always @(posedge clk) begin
        for (row = 0; row < 4; row = row + 1) begin
            if (busy && done_t_low && done_row == row) begin
                t_new_low[20*row +: 20] <= t_difference;
                t_clamp_low[2*row +: 2] <= t_clamp;
            end
            if (busy && done_t_high && done_row == row) begin
                t_new_high[20*row +: 20] <= t_difference;
                t_clamp_high[2*row +: 2] <= t_clamp;
            end
        end
    end

    function [3:0] count;
        input [7:0] bits;
        integer n;
        begin
            count = 4'd0;
            for (n = 0; n < 8; n = n + 1) begin
                count = count + {3'd0, bits[n]};
            end
        end
    endfunction

    // Write the reduced pair, exchanged on a swap
    wire write_low = busy && (cycle == (odd ? WRITE_ODD : WRITE_EVEN));
    wire write_high = busy && odd && (cycle == WRITE_HIGH);

    integer i;
    integer column;
    reg [1:0] p;
    reg [1:0] q;
    reg [79:0] t_new;
    reg exchange;

    always @* begin
        u_we = 6'd0;
        u_wd = 312'd0;
        t_we = 4'd0;
        t_wd = 320'd0;
        saturations = 5'd0;
        p = write_high ? 2'd2 : p_low;
        q = p + 2'd1;
        t_new = write_high ? t_new_high : t_new_low;
        exchange = write_high ? swap[1] : swap[0];

        for (column = 0; column < 4; column = column + 1) begin
            if ((write_low || write_high) && p == column) begin
                t_we[column] = 1'b1;
                for (i = 0; i < 4; i = i + 1) begin
                    t_wd[20*(4*i + column) +: 20] = exchange ? t_new[20*i +: 20] : t_entry(t, i, column);
                end
            end
            if ((write_low || write_high) && q == column) begin
                t_we[column] = 1'b1;
                for (i = 0; i < 4; i = i + 1) begin
                    t_wd[20*(4*i + column) +: 20] = exchange ? t_entry(t, i, column - 1) : t_new[20*i +: 20];
                end
            end
        end

        if (write_high) begin
            u_we[U02] = 1'b1;
            u_we[U03] = 1'b1;
            u_we[U12] = 1'b1;
            u_we[U13] = 1'b1;
            u_we[U23] = 1'b1;
            u_wd[52*U02 +: 52] = exchange ? u_row0 : entry(u, U02);
            u_wd[52*U03 +: 52] = exchange ? entry(u, U02) : u_row0;
            u_wd[52*U12 +: 52] = exchange ? u_row1 : entry(u, U12);
            u_wd[52*U13 +: 52] = exchange ? entry(u, U12) : u_row1;
            u_wd[52*U23 +: 52] = reduced(entry(u, U23));
            saturations = {1'b0, count(t_clamp_high)} + {3'd0, u_row0_clamp[0]} + {3'd0, u_row0_clamp[1]}
                        + {3'd0, u_row1_clamp[0]} + {3'd0, u_row1_clamp[1]};
        end else if (write_low && odd) begin
            u_we[U01] = 1'b1;
            u_wd[52*U01 +: 52] = reduced(entry(u, U01));
            saturations = {1'b0, count(t_clamp_low)};
        end else if (write_low) begin
            u_we[U01] = 1'b1;
            u_we[U02] = 1'b1;
            u_we[U12] = 1'b1;
            u_wd[52*U01 +: 52] = exchange ? u_row0 : entry(u, U01);
            u_wd[52*U02 +: 52] = exchange ? entry(u, U01) : u_row0;
            u_wd[52*U12 +: 52] = reduced(entry(u, U12));
            saturations = {1'b0, count(t_clamp_low)} + {3'd0, u_row0_clamp[0]} + {3'd0, u_row0_clamp[1]};
        end
    end

endmodule
