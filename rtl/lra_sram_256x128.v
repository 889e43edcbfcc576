// Single-port SRAM, 256 words of 128 bits

module lra_sram_256x128 (
    input  wire clk,
    input  wire ce_in,
    input  wire we_in,
    input  wire [7:0] addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

    fakeram_256x128 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
