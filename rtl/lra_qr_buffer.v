// Ping-pong buffer of QR words

module lra_qr_buffer (
    input  wire clk,
    input  wire rst_n,

    input  wire wr_valid,
    output wire wr_ready,
    input  wire [254:0] wr_data,

    output wire rd_full,
    output wire [7:0] rd_last_addr,
    input  wire rd_en,
    input  wire [7:0] rd_addr,
    output wire [254:0] rd_data,
    input  wire rd_release
);

    reg [1:0] full;
    reg [7:0] last_addr_0;
    reg [7:0] last_addr_1;
    reg wr_bank;
    reg [7:0] wr_addr;
    reg rd_bank;
    reg [3:0] data_bank;

    wire write;
    wire block_end;
    wire [255:0] rd_out_0;
    wire [255:0] rd_out_1;

    assign wr_ready = ~full[wr_bank];
    assign write = wr_valid & wr_ready;

    // Close the block on bit 244 of the QR word
    assign block_end = wr_data[244] | (wr_addr == 8'd255);

    // Fill one bank while the other is read
    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            wr_bank <= 1'b0;
            wr_addr <= 8'd0;
            rd_bank <= 1'b0;
            data_bank <= 4'd0;
        end else begin
            data_bank <= {4{rd_bank}};
            if (write) begin
                if (block_end) begin
                    wr_addr <= 8'd0;
                    wr_bank <= ~wr_bank;
                end else begin
                    wr_addr <= wr_addr + 8'd1;
                end
            end
            if (write & block_end & ~wr_bank) begin
                full[0] <= 1'b1;
            end else if (rd_release & ~rd_bank) begin
                full[0] <= 1'b0;
            end
            if (write & block_end & wr_bank) begin
                full[1] <= 1'b1;
            end else if (rd_release & rd_bank) begin
                full[1] <= 1'b0;
            end
            if (rd_release) begin
                rd_bank <= ~rd_bank;
            end
        end
    end

    always @(posedge clk) begin
        if (write & block_end & ~wr_bank) begin
            last_addr_0 <= wr_addr;
        end
        if (write & block_end & wr_bank) begin
            last_addr_1 <= wr_addr;
        end
    end

    assign rd_full = full[rd_bank];
    assign rd_last_addr = rd_bank ? last_addr_1 : last_addr_0;

    // Give a full bank to the reader, any other to the writer
    lra_sram_256x256 u_bank_0 (
        .clk     (clk),
        .ce_in   (full[0] ? (rd_en & ~rd_bank) : (write & ~wr_bank)),
        .we_in   (~full[0]),
        .addr_in (full[0] ? rd_addr : wr_addr),
        .wd_in   ({1'b0, wr_data}),
        .rd_out  (rd_out_0)
    );

    lra_sram_256x256 u_bank_1 (
        .clk     (clk),
        .ce_in   (full[1] ? (rd_en & rd_bank) : (write & wr_bank)),
        .we_in   (~full[1]),
        .addr_in (full[1] ? rd_addr : wr_addr),
        .wd_in   ({1'b0, wr_data}),
        .rd_out  (rd_out_1)
    );

    // Select the bank read last cycle, in four slices to spread the load
    assign rd_data[63:0] = data_bank[0] ? rd_out_1[63:0] : rd_out_0[63:0];
    assign rd_data[127:64] = data_bank[1] ? rd_out_1[127:64] : rd_out_0[127:64];
    assign rd_data[191:128] = data_bank[2] ? rd_out_1[191:128] : rd_out_0[191:128];
    assign rd_data[254:192] = data_bank[3] ? rd_out_1[254:192] : rd_out_0[254:192];

endmodule
