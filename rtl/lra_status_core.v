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
    reg any_step;

    reg [31:0] matrices_in;
    reg [31:0] results_out;
    reg [31:0] saturations;
    reg [31:0] zero_pivots;

    wire req_sync;
    wire take;
    wire count_clk;
    wire snap_clk;

    // Register the increments
    always @(posedge clk) begin
        if (!rst_n) begin
            matrix_step <= 1'b0;
            result_step <= 1'b0;
            zero_step <= 5'd0;
            saturation_step <= 7'd0;
            any_step <= 1'b0;
        end else begin
            matrix_step <= matrix_in;
            result_step <= result_out;
            zero_step <= (qr_valid ? {2'b00, qr_zero_pivots} : 5'd0) + (tile_valid ? {1'b0, tile_zero_pivots} : 5'd0);
            saturation_step <= (qr_valid ? {2'b00, qr_saturations} : 7'd0) + (tile_valid ? {1'b0, tile_saturations} : 7'd0);
            any_step <= matrix_in | result_out | qr_valid | tile_valid;
        end
    end

    // Gate the counters between events
    lra_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (any_step | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            matrices_in <= 32'd0;
            results_out <= 32'd0;
            saturations <= 32'd0;
            zero_pivots <= 32'd0;
        end else begin
            matrices_in <= matrices_in + {31'd0, matrix_step};
            results_out <= results_out + {31'd0, result_step};
            saturations <= saturations + {25'd0, saturation_step};
            zero_pivots <= zero_pivots + {27'd0, zero_step};
        end
    end

    // Answer each fabric request with a fresh snapshot. Requests wait for
    // core_ready, so the snapshot holds still while the fabric side may still
    // be copying it across a core reset.
    lra_sync #(.width(1)) u_req_sync (
        .clk (clk),
        .d   (status_req),
        .q   (req_sync)
    );

    assign take = rst_n & core_ready & req_sync & ~status_ack;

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
        snapshot <= {zero_pivots, saturations, results_out, matrices_in};
    end

endmodule
