// Bank ownership of the tile

module tile_8_invariant (
    input wire       clk,
    input wire       reset_n,
    input wire [1:0] state [0:1],
    input wire       load_busy,
    input wire       load_bank,
    input wire [3:0] load_t_we,
    input wire       engine_busy,
    input wire       engine_bank,
    input wire       unload_busy,
    input wire       unload_bank
);

    localparam FREE = 2'd0;
    localparam REDUCING = 2'd2;
    localparam REDUCED = 2'd3;

`ifdef STEP
    wire started = 1'b1;
`else
    reg started = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            started <= 1'b1;
        end
    end
`endif

    always @* begin
        if (started) begin
            // Each unit works on a bank in its own state
            assert (!load_busy || state[load_bank] == FREE);
            assert (!engine_busy || state[engine_bank] == REDUCING);
            assert (!unload_busy || state[unload_bank] == REDUCED);

            // The load never writes T in the bank that the engine owns
            assert (!(engine_busy && engine_bank == load_bank && load_t_we != 4'd0));
        end
    end

endmodule

bind lra_tile tile_8_invariant invariant (.*);
