// Core end of the configuration and ready handshakes

module lra_cfg_core (
    input  wire clk,
    input  wire rst_n,

    input  wire cfg_req,
    input  wire [10:0] cfg_data,
    output reg  cfg_ack,

    input  wire boundary,
    output wire taking,
    output reg  cfg_valid,
    output reg  cfg_enable,
    output reg  [9:0] cfg_delta,

    input  wire ready_seen,
    output reg  core_ready
);

    wire req_sync;
    wire seen_sync;
    reg [4:0] settle_count;
    reg pending;
    reg [10:0] pending_data;

    wire take;
    wire keep;

    lra_sync #(.width(1)) u_req_sync (
        .clk (clk),
        .d   (cfg_req),
        .q   (req_sync)
    );

    lra_sync #(.width(1)) u_seen_sync (
        .clk (clk),
        .d   (ready_seen),
        .q   (seen_sync)
    );

    // Hold the latest configuration until the next block boundary, so that
    // of two writes within a block only the second one is used
    // A request seen while core_ready is low was sent before the fabric side
    // saw this reset, so it is acknowledged and discarded. The resend that
    // follows the rise of core_ready is kept.
    assign take = req_sync & ~cfg_ack;
    assign keep = take & core_ready;
    assign taking = pending & boundary;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            pending <= 1'b0;
            cfg_valid <= 1'b0;
        end else begin
            if (take) begin
                cfg_ack <= 1'b1;
            end else if (!req_sync) begin
                cfg_ack <= 1'b0;
            end
            if (keep) begin
                pending <= 1'b1;
            end else if (taking) begin
                pending <= 1'b0;
            end
            if (taking) begin
                cfg_valid <= 1'b1;
            end
        end
    end

    // Copy cfg_data, which the fabric side holds while cfg_req is high
    always @(posedge clk) begin
        if (keep) begin
            pending_data <= cfg_data;
        end
        if (taking) begin
            cfg_enable <= pending_data[10];
            cfg_delta <= pending_data[9:0];
        end
    end

    // Raise core_ready once the fabric side has seen it low. The low phase
    // lasts at least 16 cycles after reset, so an acknowledge left over from
    // the previous rise has cleared and the fabric side cannot miss the low.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle_count <= 5'd0;
            core_ready <= 1'b0;
        end else begin
            if (!settle_count[4]) begin
                settle_count <= settle_count + 5'd1;
            end
            if (settle_count[4] & seen_sync) begin
                core_ready <= 1'b1;
            end
        end
    end

endmodule
