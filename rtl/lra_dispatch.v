// Round-robin dispatch of QR words to the tiles

module lra_dispatch (
    input  wire clk,
    input  wire rst_n,
    input  wire test_enable,

    input  wire bank_full,
    input  wire [7:0] bank_last_addr,
    output wire rd_en,
    output reg  [7:0] rd_addr,
    input  wire [254:0] rd_data,
    output wire rd_release,

    output reg  [7:0] tile_valid,
    input  wire [7:0] tile_ready,
    output reg  [254:0] tile_data
);

    reg rd_pending;
    reg rd_last;
    reg word_valid;
    reg [2:0] tile;

    wire sent;
    wire word_clk;

    // Read the next word only once the bus is free, one every three cycles
    assign rd_en = bank_full & ~rd_pending & ~word_valid;
    assign sent = |(tile_valid & tile_ready);

    // Release the bank as its last word reaches the bus
    assign rd_release = rd_pending & rd_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_addr <= 8'd0;
            rd_pending <= 1'b0;
            rd_last <= 1'b0;
        end else begin
            rd_pending <= rd_en;
            if (rd_en) begin
                rd_last <= (rd_addr == bank_last_addr);
                if (rd_addr == bank_last_addr) begin
                    rd_addr <= 8'd0;
                end else begin
                    rd_addr <= rd_addr + 8'd1;
                end
            end
        end
    end

    // Offer the word to one tile at a time, in strict turn
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            tile_valid <= 8'd0;
            tile <= 3'd0;
        end else begin
            if (rd_pending) begin
                word_valid <= 1'b1;
                tile_valid <= 8'd1 << tile;
            end else if (sent) begin
                word_valid <= 1'b0;
                tile_valid <= 8'd0;
                tile <= tile + 3'd1;
            end
        end
    end

    lra_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (rd_pending),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        tile_data <= rd_data;
    end

endmodule
