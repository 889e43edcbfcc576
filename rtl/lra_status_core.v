// Core counters and their snapshot

module lra_status_core (
    input  wire clk,
    input  wire rst_n,
    input  wire test_enable,

    input  wire matrix_in,
    input  wire result_out,
    input  wire qr_valid,
    input  wire [2:0] qr_zero_pivots,
    input  wire [4:0] qr_saturations,
    input  wire tile_valid,
    input  wire [3:0] tile_zero_pivots,
    input  wire [5:0] tile_saturations,

    input  wire core_ready,
    input  wire status_req,
    output reg  status_ack,
    output reg  [127:0] snapshot
);

    reg matrix_step;
    reg result_step;
    reg [4:0] zero_step;
    reg [6:0] saturation_step;

    reg [15:0] low [0:3];
    reg [15:0] high [0:3];
    reg [3:0] carry;

    wire [27:0] steps;
    wire carry_pending;

    wire req_sync;
    wire take;
    wire count_clk;
    wire snap_clk;

    integer index;

    // Register the increments
    always @(posedge clk) begin
        if (!rst_n) begin
            matrix_step <= 1'b0;
            result_step <= 1'b0;
            zero_step <= 5'd0;
            saturation_step <= 7'd0;
        end else begin
            matrix_step <= matrix_in;
            result_step <= result_out;
            zero_step <= (qr_valid ? {2'b00, qr_zero_pivots} : 5'd0) + (tile_valid ? {1'b0, tile_zero_pivots} : 5'd0);
            saturation_step <= (qr_valid ? {2'b00, qr_saturations} : 7'd0) + (tile_valid ? {1'b0, tile_saturations} : 7'd0);
        end
    end

    // Gate the counters while no count changes
    // The enable is taken from the registered increments, not from the
    // events, which arrive from both ends of the die.
    lra_clock_gate u_count_gate (
        .clk         (clk),
        .enable      ((|steps) | carry_pending | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    // Carry into the upper halves one cycle later to halve the adders
    assign steps = {2'd0, zero_step, saturation_step, 6'd0, result_step, 6'd0, matrix_step};

    always @(posedge count_clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (!rst_n) begin
                low[index] <= 16'd0;
                high[index] <= 16'd0;
                carry[index] <= 1'b0;
            end else begin
                {carry[index], low[index]} <= {1'b0, low[index]} + {10'd0, steps[7*index +: 7]};
                high[index] <= high[index] + {15'd0, carry[index]};
            end
        end
    end

    assign carry_pending = |carry;

    // Answer each fabric request with a fresh snapshot. Requests wait for
    // core_ready, so the snapshot holds still while the fabric side may still
    // be copying it across a core reset. A pending carry would show a count
    // short by 65536, so the snapshot waits for it too.
    lra_sync #(.width(1)) u_req_sync (
        .clk (clk),
        .d   (status_req),
        .q   (req_sync)
    );

    assign take = rst_n & core_ready & req_sync & ~status_ack & ~carry_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_ack <= 1'b0;
        end else if (take) begin
            status_ack <= 1'b1;
        end else if (!req_sync) begin
            status_ack <= 1'b0;
        end
    end

    lra_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        snapshot <= {high[3], low[3], high[2], low[2], high[1], low[1], high[0], low[0]};
    end

endmodule
