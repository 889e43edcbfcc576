// Two-flop synchronizer

module lra_sync #(
    parameter width = 1
) (
    input  wire             clk,
    input  wire [width-1:0] d,
    output wire [width-1:0] q
);

    reg [width-1:0] meta;
    reg [width-1:0] stable;

    always @(posedge clk) begin
        meta <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
