// Result output stream

module lra_res_out (
    input  wire clk,
    input  wire rst_n,
    input  wire port_rst_n,
    input  wire test_enable,

    input  wire bank_full,
    input  wire [7:0] bank_last_addr,
    output wire rd_en,
    output wire [7:0] rd_addr,
    input  wire [372:0] rd_data,
    output wire rd_release,

    output wire res_valid,
    input  wire res_ready,
    output wire [371:0] res_data,
    output wire res_last,
    output wire delivered
);

    reg [7:0] next_addr;
    reg issued_all;
    reg rd_pending;
    reg [7:0] pending_addr;
    reg out_valid;
    reg [372:0] out_word;
    reg skid_valid;
    reg [3:0] skid_select;
    reg [372:0] skid_word;

    wire accept;
    wire refused;
    wire load_out;
    wire load_skid;
    wire out_clk;
    wire skid_clk;

    // Read ahead only while the skid register is free. A word that arrives
    // when it has just filled is read again later.
    assign accept = rd_pending & ~skid_valid;
    assign refused = rd_pending & skid_valid;
    assign rd_en = bank_full & ~issued_all & ~skid_valid;
    assign rd_addr = next_addr;
    assign rd_release = accept & (pending_addr == bank_last_addr);

    always @(posedge clk) begin
        if (!rst_n) begin
            next_addr <= 8'd0;
            issued_all <= 1'b0;
            rd_pending <= 1'b0;
        end else begin
            rd_pending <= rd_en;
            if (rd_release) begin
                next_addr <= 8'd0;
                issued_all <= 1'b0;
            end else if (refused) begin
                next_addr <= pending_addr;
                issued_all <= 1'b0;
            end else if (rd_en) begin
                next_addr <= next_addr + 8'd1;
                issued_all <= (next_addr == bank_last_addr);
            end
        end
    end

    always @(posedge clk) begin
        if (rd_en) begin
            pending_addr <= next_addr;
        end
    end

    // Hold two words at the edge
    assign load_out = (res_ready | ~out_valid) & (skid_valid | accept);
    assign load_skid = accept & out_valid & ~res_ready;

    // Track occupancy, with copies of skid_valid for the wide select
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            skid_select <= 4'd0;
        end else begin
            if (res_ready | ~out_valid) begin
                out_valid <= skid_valid | accept;
                skid_valid <= 1'b0;
                skid_select <= 4'd0;
            end else if (accept) begin
                skid_valid <= 1'b1;
                skid_select <= 4'hf;
            end
        end
    end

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

    always @(posedge out_clk) begin
        out_word[92:0] <= skid_select[0] ? skid_word[92:0] : rd_data[92:0];
        out_word[185:93] <= skid_select[1] ? skid_word[185:93] : rd_data[185:93];
        out_word[278:186] <= skid_select[2] ? skid_word[278:186] : rd_data[278:186];
        out_word[372:279] <= skid_select[3] ? skid_word[372:279] : rd_data[372:279];
    end

    always @(posedge skid_clk) begin
        skid_word <= rd_data;
    end

    // Gate with the reset port, as mat_ready is, since out_valid stays clear
    // until the synchronized reset is released
    assign res_valid = port_rst_n & out_valid;
    assign res_data = out_word[371:0];
    // Qualify the flag with valid, because the word holds no reset value
    assign res_last = out_valid & out_word[372];
    assign delivered = res_valid & res_ready;

endmodule
