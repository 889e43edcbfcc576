// Givens array: boundary cell and three rotation cells

module lra_givens_array #(
    parameter MULTIPLIERS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,
    input  wire        test_enable,

    // Pair entry
    input  wire        entry,
    input  wire        entry_slot,
    input  wire        entry_epoch,
    input  wire [23:0] mu,
    input  wire [27:0] weight_p,
    input  wire [27:0] weight_q,
    input  wire [9:0]  delta,

    // Column operands of rotation cells 2 and 3
    input  wire [51:0] a2,
    input  wire [51:0] b2,
    input  wire [51:0] a3,
    input  wire [51:0] b3,

    // Size reduction products on rotation cell 2
    input  wire        borrow,
    input  wire [51:0] borrow_x,
    input  wire [29:0] borrow_m,
    output wire [137:0] borrow_products,

    // Reciprocal lent to the load unit
    output wire        share_busy,
    input  wire [17:0] share_m,
    output wire [18:0] share_q,

    // Lovász decision
    output wire        decide,
    output wire        decide_slot,
    output wire        decide_swap,
    output wire        decide_epoch,
    output wire [1:0]  swap,

    // New weights
    output wire        weight,
    output wire        weight_slot,
    output wire        weight_epoch,
    output wire [27:0] new_p,
    output wire [27:0] new_q,
    output wire        zero_pivot,

    // Rotation results
    output wire [2:0]  result,
    output wire [2:0]  result_slot,
    output wire [2:0]  result_epoch,
    output wire [155:0] result_p,
    output wire [155:0] result_q,
    output wire [8:0]  result_saturations
);

    wire gated_clk;

    // Clock only while a phase runs or the load unit takes the reciprocal,
    // and in reset so that the tags clear
    lra_clock_gate u_gate (
        .clk         (clk),
        .enable      (active | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    wire [35:0] word [0:3];
    wire [4:0]  tag [0:3];

    lra_boundary_cell u_boundary (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .entry        (entry),
        .entry_slot   (entry_slot),
        .entry_epoch  (entry_epoch),
        .mu           (mu),
        .weight_p     (weight_p),
        .weight_q     (weight_q),
        .delta        (delta),
        .decide       (decide),
        .decide_slot  (decide_slot),
        .decide_swap  (decide_swap),
        .decide_epoch (decide_epoch),
        .swap         (swap),
        .weight       (weight),
        .weight_slot  (weight_slot),
        .weight_epoch (weight_epoch),
        .new_p        (new_p),
        .new_q        (new_q),
        .zero_pivot   (zero_pivot),
        .word         (word[0]),
        .word_tag     (tag[0]),
        .share_busy   (share_busy),
        .share_m      (share_m),
        .share_q      (share_q)
    );

    // Rotation cell 1 holds column q, whose entries are constants
    lra_rotation_cell #(.MULTIPLIERS(MULTIPLIERS), .CONSTANT(1)) u_cell1 (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .word_in      (word[0]),
        .tag_in       (tag[0]),
        .a_in         (52'd0),
        .b_in         (52'd0),
        .borrow       (1'b0),
        .borrow_x     (52'd0),
        .borrow_m     (30'd0),
        .borrow_products (),
        .word_out     (word[1]),
        .tag_out      (tag[1]),
        .result       (result[0]),
        .result_slot  (result_slot[0]),
        .result_epoch (result_epoch[0]),
        .new_p        (result_p[51:0]),
        .new_q        (result_q[51:0]),
        .saturations  (result_saturations[2:0])
    );

    lra_rotation_cell #(.MULTIPLIERS(MULTIPLIERS), .CONSTANT(0)) u_cell2 (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .word_in      (word[1]),
        .tag_in       (tag[1]),
        .a_in         (a2),
        .b_in         (b2),
        .borrow       (borrow),
        .borrow_x     (borrow_x),
        .borrow_m     (borrow_m),
        .borrow_products (borrow_products),
        .word_out     (word[2]),
        .tag_out      (tag[2]),
        .result       (result[1]),
        .result_slot  (result_slot[1]),
        .result_epoch (result_epoch[1]),
        .new_p        (result_p[103:52]),
        .new_q        (result_q[103:52]),
        .saturations  (result_saturations[5:3])
    );

    lra_rotation_cell #(.MULTIPLIERS(MULTIPLIERS), .CONSTANT(0)) u_cell3 (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .word_in      (word[2]),
        .tag_in       (tag[2]),
        .a_in         (a3),
        .b_in         (b3),
        .borrow       (1'b0),
        .borrow_x     (52'd0),
        .borrow_m     (30'd0),
        .borrow_products (),
        .word_out     (word[3]),
        .tag_out      (tag[3]),
        .result       (result[2]),
        .result_slot  (result_slot[2]),
        .result_epoch (result_epoch[2]),
        .new_p        (result_p[155:104]),
        .new_q        (result_q[155:104]),
        .saturations  (result_saturations[8:6])
    );

endmodule
