// Simulation model of the fakeram7_256x256 macro

module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0] addr_in,
    input  wire we_in,
    input  wire [255:0] wd_in,
    input  wire clk,
    input  wire ce_in
);

    reg [255:0] memory [0:255];

    // Replace the word on a write and read the old one. The output is
    // unknown after a cycle without ce_in, as in the macro.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
