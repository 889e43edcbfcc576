// Ping-pong buffer of results

module lra_result_buffer (
    input  wire clk,
    input  wire rst_n,

    input  wire wr_valid,
    input  wire [372:0] wr_data,
    output wire wr_space,

    output wire rd_full,
    output wire [7:0] rd_last_addr,
    input  wire rd_en,
    input  wire [7:0] rd_addr,
    output wire [372:0] rd_data,
    input  wire rd_release
);

    reg [1:0] full;
    reg [7:0] last_addr_0;
    reg [7:0] last_addr_1;
    reg wr_bank;
    reg [7:0] wr_addr;
    reg rd_bank;
    reg [3:0] data_bank;

    wire block_end;
    wire [255:0] low_0;
    wire [255:0] low_1;
    wire [127:0] high_0;
    wire [127:0] high_1;
    wire ce_0;
    wire ce_1;
    wire [7:0] addr_0;
    wire [7:0] addr_1;

    // Close the block on bit 372 of the result
    assign block_end = wr_data[372] | (wr_addr == 8'd255);

    // Send the result after a closing one to the other bank
    assign wr_space = (wr_valid & block_end) ? ~full[~wr_bank] : ~full[wr_bank];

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
            if (wr_valid) begin
                if (block_end) begin
                    wr_addr <= 8'd0;
                    wr_bank <= ~wr_bank;
                end else begin
                    wr_addr <= wr_addr + 8'd1;
                end
            end
            if (wr_valid & block_end & ~wr_bank) begin
                full[0] <= 1'b1;
            end else if (rd_release & ~rd_bank) begin
                full[0] <= 1'b0;
            end
            if (wr_valid & block_end & wr_bank) begin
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
        if (wr_valid & block_end & ~wr_bank) begin
            last_addr_0 <= wr_addr;
        end
        if (wr_valid & block_end & wr_bank) begin
            last_addr_1 <= wr_addr;
        end
    end

    assign rd_full = full[rd_bank];
    assign rd_last_addr = rd_bank ? last_addr_1 : last_addr_0;

    // Give a full bank to the reader, any other to the writer
    assign ce_0 = full[0] ? (rd_en & ~rd_bank) : (wr_valid & ~wr_bank);
    assign ce_1 = full[1] ? (rd_en & rd_bank) : (wr_valid & wr_bank);
    assign addr_0 = full[0] ? rd_addr : wr_addr;
    assign addr_1 = full[1] ? rd_addr : wr_addr;

    lra_sram_256x256 u_bank_0_low (
        .clk     (clk),
        .ce_in   (ce_0),
        .we_in   (~full[0]),
        .addr_in (addr_0),
        .wd_in   (wr_data[255:0]),
        .rd_out  (low_0)
    );

    lra_sram_256x128 u_bank_0_high (
        .clk     (clk),
        .ce_in   (ce_0),
        .we_in   (~full[0]),
        .addr_in (addr_0),
        .wd_in   ({11'd0, wr_data[372:256]}),
        .rd_out  (high_0)
    );

    lra_sram_256x256 u_bank_1_low (
        .clk     (clk),
        .ce_in   (ce_1),
        .we_in   (~full[1]),
        .addr_in (addr_1),
        .wd_in   (wr_data[255:0]),
        .rd_out  (low_1)
    );

    lra_sram_256x128 u_bank_1_high (
        .clk     (clk),
        .ce_in   (ce_1),
        .we_in   (~full[1]),
        .addr_in (addr_1),
        .wd_in   ({11'd0, wr_data[372:256]}),
        .rd_out  (high_1)
    );

    // Select the bank read last cycle, in four slices to spread the load
    assign rd_data[92:0] = data_bank[0] ? low_1[92:0] : low_0[92:0];
    assign rd_data[185:93] = data_bank[1] ? low_1[185:93] : low_0[185:93];
    assign rd_data[278:186] = data_bank[2] ? {high_1[22:0], low_1[255:186]} : {high_0[22:0], low_0[255:186]};
    assign rd_data[372:279] = data_bank[3] ? high_1[116:23] : high_0[116:23];

endmodule
