// Matrix input skid buffer

module lra_mat_in (
    input  wire clk,
    input  wire rst_n,
    input  wire port_rst_n,
    input  wire test_enable,

    input  wire mat_valid,
    output wire mat_ready,
    input  wire [383:0] mat_data,
    input  wire [11:0] mat_tag,
    input  wire mat_last,

    input  wire cfg_valid,
    input  wire cfg_enable,
    input  wire [9:0] cfg_delta,
    input  wire cfg_taking,
    output reg  boundary,
    output wire accepted,

    output reg  out_valid,
    input  wire out_ready,
    output wire [383:0] out_data,
    output wire [11:0] out_tag,
    output wire out_last,
    output wire [9:0] out_delta
);

    reg skid_valid;
    reg [3:0] skid_select;
    reg [406:0] out_word;
    reg [406:0] skid_word;
    reg [7:0] block_count;

    wire block_end;
    wire load_out;
    wire load_skid;
    wire [406:0] in_word;
    wire out_clk;
    wire skid_clk;

    // Accept while enabled, except in the cycle that applies a configuration
    // Gate with the reset port rather than the synchronized reset. Every
    // register behind mat_ready is cleared until the release, so the port
    // alone drops mat_ready in the cycle that rst_n is asserted.
    assign mat_ready = port_rst_n & cfg_valid & cfg_enable & ~cfg_taking & ~skid_valid;
    assign accepted = mat_valid & mat_ready;

    // Close the block at the 256th matrix even without mat_last
    assign block_end = mat_last | (block_count == 8'd255);

    // Open the word gates whenever a slot could take a word
    // mat_valid stays off the enables: it arrives late from the west edge,
    // and the gates are clocked well ahead of their registers. A word loaded
    // without mat_valid is never marked valid.
    assign load_out = (out_ready | ~out_valid) & (skid_valid | mat_ready);
    assign load_skid = mat_ready & out_valid & ~out_ready;

    // Count matrices of the open block
    always @(posedge clk) begin
        if (!rst_n) begin
            block_count <= 8'd0;
            boundary <= 1'b1;
        end else if (accepted) begin
            if (block_end) begin
                block_count <= 8'd0;
                boundary <= 1'b1;
            end else begin
                block_count <= block_count + 8'd1;
                boundary <= 1'b0;
            end
        end
    end

    // Track occupancy, with copies of skid_valid for the wide select
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            skid_select <= 4'd0;
        end else begin
            if (out_ready | ~out_valid) begin
                out_valid <= skid_valid | accepted;
                skid_valid <= 1'b0;
                skid_select <= 4'd0;
            end else if (accepted) begin
                skid_valid <= 1'b1;
                skid_select <= 4'hf;
            end
        end
    end

    // Gate both word registers
    lra_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_out),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    lra_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (load_skid),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    // Load the output from the skid register first
    assign in_word = {cfg_delta, block_end, mat_tag, mat_data};

    always @(posedge out_clk) begin
        out_word[101:0] <= skid_select[0] ? skid_word[101:0] : in_word[101:0];
        out_word[203:102] <= skid_select[1] ? skid_word[203:102] : in_word[203:102];
        out_word[305:204] <= skid_select[2] ? skid_word[305:204] : in_word[305:204];
        out_word[406:306] <= skid_select[3] ? skid_word[406:306] : in_word[406:306];
    end

    always @(posedge skid_clk) begin
        skid_word <= in_word;
    end

    assign out_data = out_word[383:0];
    assign out_tag = out_word[395:384];
    assign out_last = out_word[396];
    assign out_delta = out_word[406:397];

endmodule
