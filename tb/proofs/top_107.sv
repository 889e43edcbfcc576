// Delta of the pairs in the boundary cell

module top_107_invariant (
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

    wire [4:0] cycle = u_phase.cycle;
    wire [3:1] valid = u_phase.u_givens.u_boundary.valid[3:1];
    wire signed [11:0] delta_e = u_phase.u_givens.u_boundary.delta_e;
    wire signed [5:0] delta_offset = u_phase.u_givens.u_boundary.delta_offset;

    integer s;

    always @* begin
        if (started) begin
            // Each unit works on a bank in its own state
            assert (!load_busy || state[load_bank] == FREE);
            assert (!engine_busy || state[engine_bank] == REDUCING);
            assert (!unload_busy || state[unload_bank] == REDUCED);
            assert (!(engine_busy && engine_bank == load_bank && load_t_we != 4'd0));

            // A pair in stages 1 to 3 entered in cycle 0 or 3 of a phase
            for (s = 1; s <= 3; s = s + 1) begin
                assert (!valid[s] || (engine_busy && (cycle == s || cycle == s + 3)));
            end

            // Until it is used in stage 3, its delta is still the one on the bank
            assert (valid == 3'd0 || delta_e == {{6{delta_offset[5]}}, delta_offset} - 12'sd10);
        end
    end

endmodule

bind lra_tile top_107_invariant invariant (.*);
