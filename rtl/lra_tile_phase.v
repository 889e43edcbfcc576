// Phase engine: schedule, write-back and counts of the six phases

module lra_tile_phase #(
    parameter MULTIPLIERS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // Matrix start and end
    input  wire         start,
    input  wire         start_bank,
    input  wire [23:0]  start_mu,

    // Reciprocal lent to the load unit
    input  wire         share_active,
    output wire         share_busy,
    input  wire [17:0]  share_m,
    output wire [18:0]  share_q,
    output reg          busy,
    output reg          bank,
    output wire         last,

    // Register file, engine port
    input  wire [311:0] u,
    input  wire [111:0] d,
    input  wire [319:0] t,
    input  wire [30:0]  side,
    input  wire [3:0]   zero_pivots,
    input  wire [5:0]   saturations,
    output reg  [5:0]   u_we,
    output reg  [311:0] u_wd,
    output reg  [3:0]   d_we,
    output reg  [111:0] d_wd,
    output wire [3:0]   t_we,
    output wire [319:0] t_wd,
    output wire         zero_pivots_we,
    output wire [3:0]   zero_pivots_wd,
    output wire         saturations_we,
    output wire [5:0]   saturations_wd
);

    localparam PHASE_CYCLES = 24;

    localparam U01 = 0;
    localparam U02 = 1;
    localparam U03 = 2;
    localparam U12 = 3;
    localparam U13 = 4;
    localparam U23 = 5;

    // Phase and cycle counters
    reg [2:0] phase;
    reg [4:0] cycle;
    reg       epoch;

    assign last = busy && (phase == 3'd5) && (cycle == PHASE_CYCLES - 1);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase <= 3'd0;
            cycle <= 5'd0;
            epoch <= 1'b0;
        end else if (start && (!busy || last)) begin
            busy <= 1'b1;
            bank <= start_bank;
            phase <= 3'd0;
            cycle <= 5'd0;
            epoch <= ~epoch;
        end else if (busy) begin
            if (cycle == PHASE_CYCLES - 1) begin
                cycle <= 5'd0;
                epoch <= ~epoch;
                if (phase == 3'd5) begin
                    busy <= 1'b0;
                end else begin
                    phase <= phase + 3'd1;
                end
            end else begin
                cycle <= cycle + 5'd1;
            end
        end
    end

    // Phases 0, 2 and 4 are odd (pairs (0, 1) and (2, 3)), the others even (pair (1, 2))
    wire odd = !phase[0];

    function [51:0] entry;
        input [311:0] bus;
        input integer n;
        begin
            entry = bus[52*n +: 52];
        end
    endfunction

    // Pairs enter the boundary cell in cycles 0 and 3
    wire entry_low = busy && (cycle == 5'd0);
    wire entry_high = busy && odd && (cycle == 5'd3);
    wire entry_slot = (cycle == 5'd3);
    wire [1:0] entry_p = !odd ? 2'd1 : entry_slot ? 2'd2 : 2'd0;
    wire [27:0] entry_weight_p = d[28*entry_p +: 28];
    wire [27:0] entry_weight_q = d[28*(entry_p + 2'd1) +: 28];

    // Coefficient of the next pair, read a cycle before it enters so that
    // the boundary cell squares it from a register. No write lands on it in
    // that cycle: the odd phase writes u[1][2] last in cycle 22 and u[2][3]
    // from cycle 8 on, the even phase writes u[0][1] last in cycle 9.
    reg [23:0] entry_mu;

    function [23:0] coefficient;
        input [51:0] value;
        begin
            coefficient = {value[37:26], value[11:0]};
        end
    endfunction

    always @(posedge clk) begin
        if (start && (!busy || last)) begin
            entry_mu <= start_mu;
        end else if (busy && odd && cycle == 5'd2) begin
            entry_mu <= coefficient(entry(u, U23));
        end else if (busy && cycle == PHASE_CYCLES - 1) begin
            entry_mu <= odd ? coefficient(entry(u, U12)) : coefficient(entry(u, U01));
        end
    end

    // Columns of rotation cells 2 and 3
    wire [51:0] a2 = odd ? entry(u, U02) : entry(u, U13);
    wire [51:0] b2 = odd ? entry(u, U12) : entry(u, U23);
    wire [51:0] a3 = entry(u, U03);
    wire [51:0] b3 = entry(u, U13);

    wire        decide;
    wire        decide_slot;
    wire        decide_swap;
    wire        decide_epoch;
    wire [1:0]  swap;
    wire        weight;
    wire        weight_slot;
    wire        weight_epoch;
    wire [27:0] new_p;
    wire [27:0] new_q;
    wire        zero_pivot;
    wire [2:0]  result;
    wire [2:0]  result_slot;
    wire [2:0]  result_epoch;
    wire [155:0] result_p;
    wire [155:0] result_q;
    wire [8:0]  result_saturations;
    wire        borrow;
    wire [51:0] borrow_x;
    wire [29:0] borrow_m;
    wire [137:0] borrow_products;

    lra_givens_array #(.MULTIPLIERS(MULTIPLIERS)) u_givens (
        .clk                (clk),
        .rst_n              (rst_n),
        .active             (busy || share_active),
        .test_enable        (test_enable),
        .entry              (entry_low || entry_high),
        .entry_slot         (entry_slot),
        .entry_epoch        (epoch),
        .mu                 (entry_mu),
        .weight_p           (entry_weight_p),
        .weight_q           (entry_weight_q),
        .delta              (side[30:21]),
        .a2                 (a2),
        .b2                 (b2),
        .a3                 (a3),
        .b3                 (b3),
        .share_busy         (share_busy),
        .share_m            (share_m),
        .share_q            (share_q),
        .borrow             (borrow),
        .borrow_x           (borrow_x),
        .borrow_m           (borrow_m),
        .borrow_products    (borrow_products),
        .decide             (decide),
        .decide_slot        (decide_slot),
        .decide_swap        (decide_swap),
        .decide_epoch       (decide_epoch),
        .swap               (swap),
        .weight             (weight),
        .weight_slot        (weight_slot),
        .weight_epoch       (weight_epoch),
        .new_p              (new_p),
        .new_q              (new_q),
        .zero_pivot         (zero_pivot),
        .result             (result),
        .result_slot        (result_slot),
        .result_epoch       (result_epoch),
        .result_p           (result_p),
        .result_q           (result_q),
        .result_saturations (result_saturations)
    );

    // Size reduction and exchange
    wire [5:0]  reduce_u_we;
    wire [311:0] reduce_u_wd;
    wire [4:0]  reduce_saturations;

    lra_tile_size_reduce u_size_reduce (
        .clk         (clk),
        .busy        (busy),
        .odd         (odd),
        .cycle       (cycle),
        .u           (u),
        .t           (t),
        .swap        (swap),
        .borrow      (borrow),
        .borrow_x    (borrow_x),
        .borrow_m    (borrow_m),
        .borrow_products (borrow_products),
        .u_we        (reduce_u_we),
        .u_wd        (reduce_u_wd),
        .t_we        (t_we),
        .t_wd        (t_wd),
        .saturations (reduce_saturations)
    );

    // Writes of the boundary cell and the rotation cells, only for a swap
    wire weight_write = busy && weight && (weight_epoch == epoch) && swap[weight_slot];
    wire [1:0] weight_p = !odd ? 2'd1 : weight_slot ? 2'd2 : 2'd0;

    wire cell1_write = busy && result[0] && (result_epoch[0] == epoch) && swap[result_slot[0]];
    wire cell2_write = busy && result[1] && (result_epoch[1] == epoch) && !result_slot[1] && swap[0];
    wire cell3_write = busy && result[2] && (result_epoch[2] == epoch) && !result_slot[2] && swap[0] && odd;
    wire [2:0] cell1_entry = !odd ? U12 : result_slot[0] ? U23 : U01;

    integer k;
    integer n;
    reg [5:0] cell_we;
    reg [311:0] cell_wd;
    reg [3:0] cell_saturations;

    always @* begin
        cell_we = 6'd0;
        cell_wd = 312'd0;
        cell_saturations = 4'd0;
        if (cell1_write) begin
            for (k = 0; k < 6; k = k + 1) begin
                if (cell1_entry == k) begin
                    cell_we[k] = 1'b1;
                    cell_wd[52*k +: 52] = result_p[51:0];
                end
            end
            cell_saturations = cell_saturations + {1'b0, result_saturations[2:0]};
        end
        if (cell2_write) begin
            if (odd) begin
                cell_we[U02] = 1'b1;
                cell_we[U12] = 1'b1;
                cell_wd[52*U02 +: 52] = result_p[103:52];
                cell_wd[52*U12 +: 52] = result_q[103:52];
            end else begin
                cell_we[U13] = 1'b1;
                cell_we[U23] = 1'b1;
                cell_wd[52*U13 +: 52] = result_p[103:52];
                cell_wd[52*U23 +: 52] = result_q[103:52];
            end
            cell_saturations = cell_saturations + {1'b0, result_saturations[5:3]};
        end
        if (cell3_write) begin
            cell_we[U03] = 1'b1;
            cell_we[U13] = 1'b1;
            cell_wd[52*U03 +: 52] = result_p[155:104];
            cell_wd[52*U13 +: 52] = result_q[155:104];
            cell_saturations = cell_saturations + {1'b0, result_saturations[8:6]};
        end
    end

    always @* begin
        u_we = reduce_u_we | cell_we;
        for (n = 0; n < 6; n = n + 1) begin
            u_wd[52*n +: 52] = reduce_u_we[n] ? reduce_u_wd[52*n +: 52] : cell_wd[52*n +: 52];
        end
        d_we = 4'd0;
        d_wd = 112'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (weight_write && weight_p == n) begin
                d_we[n] = 1'b1;
                d_wd[28*n +: 28] = new_p;
            end
            if (weight_write && weight_p + 2'd1 == n) begin
                d_we[n] = 1'b1;
                d_wd[28*n +: 28] = new_q;
            end
        end
    end

    // Counts, saturating in the bank
    // Saturations are added to the bank a cycle after their write, which the
    // last write of a matrix leaves room for.
    reg  [5:0] added;
    wire [6:0] saturation_sum = {1'b0, saturations} + {1'b0, added};

    always @(posedge clk) begin
        if (!rst_n) begin
            added <= 6'd0;
        end else begin
            added <= {1'b0, reduce_saturations} + {2'd0, cell_saturations};
        end
    end

    assign saturations_we = busy && (added != 6'd0);
    assign saturations_wd = (saturation_sum > 7'd63) ? 6'd63 : saturation_sum[5:0];
    assign zero_pivots_we = weight_write && zero_pivot;
    assign zero_pivots_wd = (zero_pivots == 4'd15) ? 4'd15 : zero_pivots + 4'd1;

    // Every write of a phase lands within 24 cycles of its read of R
    reg [5:0] age;

    always @(posedge clk) begin
        if (!rst_n || entry_low) begin
            age <= 6'd1;
        end else if (age != 6'd63) begin
            age <= age + 6'd1;
        end
    end

    wire late = (weight && swap[weight_slot] && weight_epoch != epoch)
             || (result[0] && swap[result_slot[0]] && result_epoch[0] != epoch)
             || (result[1] && !result_slot[1] && swap[0] && result_epoch[1] != epoch)
             || (result[2] && !result_slot[2] && swap[0] && result_epoch[2] != epoch)
             || (decide && decide_epoch != epoch);
    wire writing = (|u_we) || (|d_we) || (|t_we);

    // The checks start after the first reset. A simulation that starts from
    // random or all-ones values, as gate-level runs do, holds the registered
    // reset of the tile high for its first edge, with busy set at random.
    // Only the checks read this register, so synthesis drops it with its
    // start value.
    reg was_reset = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            was_reset <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (was_reset && rst_n && busy) begin
            assert (!late) else $error("phase write arrived after its phase ended");
            assert (!writing || (age < PHASE_CYCLES)) else $error("phase write %0d cycles after the read of R", age);
            assert (!(|(reduce_u_we & cell_we))) else $error("two writers of one U entry in one cycle");
        end
    end

endmodule
