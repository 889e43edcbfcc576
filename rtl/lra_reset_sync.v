// Reset synchronizer

module lra_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync_n
);

    reg meta;
    reg stable;

    // Release through two flops. The flops reset synchronously, so the AND
    // with rst_n is what makes the assertion immediate.
    always @(posedge clk) begin
        if (!rst_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    assign rst_sync_n = rst_n & stable;

endmodule
