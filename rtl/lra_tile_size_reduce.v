// Size reduction and exchange of U and T

module lra_tile_size_reduce (
    input  wire         clk,
    input  wire         odd,
    input  wire [4:0]   cycle,

    input  wire [311:0] u,
    input  wire [319:0] t,

    // Lovász decision of each pair
    input  wire         decide,
    input  wire         decide_slot,
    input  wire         decide_swap,

    output reg  [5:0]   u_we,
    output reg  [311:0] u_wd,
    output reg  [15:0]  t_we,
    output reg  [319:0] t_wd,
    output reg  [4:0]   saturations
);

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

    // Coefficients: low pair (0, 1) or (1, 2) and high pair (2, 3)
    reg [29:0] m_low;
    reg [29:0] m_high;

    always @(posedge clk) begin
        if (cycle == 5'd0) begin
            m_low <= round_mu(odd ? entry(u, U01) : entry(u, U12));
            m_high <= round_mu(entry(u, U23));
        end
    end

    // U products: m23 u[0][2] and m23 u[1][2], or m12 u[0][1]
    reg  [51:0] u_operand;
    reg  [29:0] u_coefficient;

    always @* begin
        if (!odd) begin
            u_operand = entry(u, U01);
            u_coefficient = m_low;
        end else if (cycle == 5'd1) begin
            u_operand = entry(u, U02);
            u_coefficient = m_high;
        end else begin
            u_operand = entry(u, U12);
            u_coefficient = m_high;
        end
    end

    wire [83:0] u_product;

    lra_tile_cmul #(.WX(26), .WM(15)) u_cmul_u (
        .clk     (clk),
        .x       (u_operand),
        .m       (u_coefficient),
        .product (u_product)
    );

    // New u[i][q] = u[i][q] - m u[i][p], in cycles 3 and 4
    wire [51:0] u_minuend = (!odd) ? entry(u, U02) : (cycle == 5'd3) ? entry(u, U03) : entry(u, U13);
    wire [51:0] u_difference;
    wire [1:0]  u_clamp;

    lra_tile_subtract #(.W(26), .WP(42)) u_subtract_u (
        .minuend    (u_minuend),
        .product    (u_product),
        .difference (u_difference),
        .clamp      (u_clamp)
    );

    reg [51:0] u_row0;
    reg [51:0] u_row1;
    reg [1:0]  u_row0_clamp;
    reg [1:0]  u_row1_clamp;

    always @(posedge clk) begin
        if (cycle == 5'd3) begin
            u_row0 <= u_difference;
            u_row0_clamp <= u_clamp;
        end
        if (cycle == 5'd4) begin
            u_row1 <= u_difference;
            u_row1_clamp <= u_clamp;
        end
    end

    // T products, two rows a cycle: low pair in cycles 1 and 2, high pair in 3 and 4
    wire       t_high = (cycle == 5'd3) || (cycle == 5'd4);
    wire       t_upper_rows = (cycle == 5'd2) || (cycle == 5'd4);
    wire [1:0] p_low = odd ? 2'd0 : 2'd1;
    wire [1:0] t_column = t_high ? 2'd2 : p_low;
    wire [29:0] t_coefficient = t_high ? m_high : m_low;

    wire [51:0] t_product [0:1];
    wire [1:0]  t_clamp [0:1];
    wire [19:0] t_difference [0:1];

    // Products are on hand two cycles after issue
    wire       t_done_high = (cycle == 5'd5) || (cycle == 5'd6);
    wire       t_done_upper = (cycle == 5'd4) || (cycle == 5'd6);
    wire [1:0] q_done = t_done_high ? 2'd3 : p_low + 2'd1;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : t_lane
            wire [1:0] row = {t_upper_rows, g[0]};
            wire [1:0] done_row = {t_done_upper, g[0]};

            lra_tile_cmul #(.WX(10), .WM(15)) u_cmul_t (
                .clk     (clk),
                .x       (t_entry(t, row, t_column)),
                .m       (t_coefficient),
                .product (t_product[g])
            );

            lra_tile_subtract #(.W(10), .WP(26)) u_subtract_t (
                .minuend    (t_entry(t, done_row, q_done)),
                .product    (t_product[g]),
                .difference (t_difference[g]),
                .clamp      (t_clamp[g])
            );
        end
    endgenerate

    reg [79:0] t_new_low;
    reg [79:0] t_new_high;
    reg [7:0]  t_clamp_low;
    reg [7:0]  t_clamp_high;

    always @(posedge clk) begin
        if (cycle == 5'd3 || cycle == 5'd4) begin
            t_new_low[40*t_done_upper +: 40] <= {t_difference[1], t_difference[0]};
            t_clamp_low[4*t_done_upper +: 4] <= {t_clamp[1], t_clamp[0]};
        end
        if (cycle == 5'd5 || cycle == 5'd6) begin
            t_new_high[40*t_done_upper +: 40] <= {t_difference[1], t_difference[0]};
            t_clamp_high[4*t_done_upper +: 4] <= {t_clamp[1], t_clamp[0]};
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
    integer i;
    reg [1:0] p;
    reg [1:0] q;
    reg [79:0] t_new;

    always @* begin
        u_we = 6'd0;
        u_wd = 312'd0;
        t_we = 16'd0;
        t_wd = 320'd0;
        saturations = 5'd0;
        p = 2'd0;
        q = 2'd1;
        t_new = t_new_low;
        if (decide) begin
            if (decide_slot) begin
                p = 2'd2;
                t_new = t_new_high;
            end else if (!odd) begin
                p = 2'd1;
            end
            q = p + 2'd1;

            for (i = 0; i < 4; i = i + 1) begin
                t_we[4*i + p] = 1'b1;
                t_we[4*i + q] = 1'b1;
                t_wd[20*(4*i + p) +: 20] = decide_swap ? t_new[20*i +: 20] : t_entry(t, i, p);
                t_wd[20*(4*i + q) +: 20] = decide_swap ? t_entry(t, i, p) : t_new[20*i +: 20];
            end

            if (decide_slot) begin
                u_we[U02] = 1'b1;
                u_we[U03] = 1'b1;
                u_we[U12] = 1'b1;
                u_we[U13] = 1'b1;
                u_we[U23] = 1'b1;
                u_wd[52*U02 +: 52] = decide_swap ? u_row0 : entry(u, U02);
                u_wd[52*U03 +: 52] = decide_swap ? entry(u, U02) : u_row0;
                u_wd[52*U12 +: 52] = decide_swap ? u_row1 : entry(u, U12);
                u_wd[52*U13 +: 52] = decide_swap ? entry(u, U12) : u_row1;
                u_wd[52*U23 +: 52] = reduced(entry(u, U23));
                saturations = {1'b0, count(t_clamp_high)} + {3'd0, u_row0_clamp[0]} + {3'd0, u_row0_clamp[1]}
                            + {3'd0, u_row1_clamp[0]} + {3'd0, u_row1_clamp[1]};
            end else if (odd) begin
                u_we[U01] = 1'b1;
                u_wd[52*U01 +: 52] = reduced(entry(u, U01));
                saturations = {1'b0, count(t_clamp_low)};
            end else begin
                u_we[U01] = 1'b1;
                u_we[U02] = 1'b1;
                u_we[U12] = 1'b1;
                u_wd[52*U01 +: 52] = decide_swap ? u_row0 : entry(u, U01);
                u_wd[52*U02 +: 52] = decide_swap ? entry(u, U01) : u_row0;
                u_wd[52*U12 +: 52] = reduced(entry(u, U12));
                saturations = {1'b0, count(t_clamp_low)} + {3'd0, u_row0_clamp[0]} + {3'd0, u_row0_clamp[1]};
            end
        end
    end

endmodule
