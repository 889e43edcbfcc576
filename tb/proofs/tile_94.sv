// Gain bound of the load

module tile_94_invariant (
    input wire clk,
    input wire reset_n
);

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

    // Load unit
    wire        busy = u_load.busy;
    wire [4:0]  step = u_load.step;
    wire [2:0]  asked = u_load.asked;
    wire [8:1]  pending = u_load.pending;
    wire [3:0]  gained = u_load.gained;
    wire [3:0]  part = u_load.part;
    wire [3:1]  ready = u_load.ready;
    wire        writing = u_load.writing;
    wire signed [32:0] scaled = u_load.scaled;

    wire [1:0]  pending_row [1:8];
    wire [3:0]  ready_part [1:3];
    wire [17:0] gain [0:2];
    wire [4:0]  shift [0:2];
    wire [4:0]  length [0:2];
    wire [17:0] mantissa [0:3];

    genvar g;
    generate
        for (g = 1; g <= 8; g = g + 1) begin : pending_alias
            assign pending_row[g] = u_load.pending_row[g];
        end
        for (g = 1; g <= 3; g = g + 1) begin : ready_alias
            assign ready_part[g] = u_load.ready_part[g];
        end
        for (g = 0; g < 3; g = g + 1) begin : row_alias
            assign gain[g] = u_load.gain[g];
            assign shift[g] = u_load.shift[g];
            assign length[g] = u_load.length[g];
        end
        for (g = 0; g < 4; g = g + 1) begin : mantissa_alias
            assign mantissa[g] = u_load.mantissa[g];
        end
    endgenerate

    // Divisor of the reciprocal in the stage of each hand-off
    wire [17:0] divisor [1:8];

    assign divisor[1] = u_phase.u_givens.u_boundary.recip_in;
    assign divisor[2] = u_phase.u_givens.u_boundary.u_recip.stage[0].div;
    assign divisor[3] = u_phase.u_givens.u_boundary.u_recip.stage[1].div;
    assign divisor[4] = u_phase.u_givens.u_boundary.u_recip.stage[2].div;
    assign divisor[5] = u_phase.u_givens.u_boundary.u_recip.stage[3].div;
    assign divisor[6] = u_phase.u_givens.u_boundary.u_recip.stage[4].div;
    assign divisor[7] = u_phase.u_givens.u_boundary.u_recip.stage[5].div;
    assign divisor[8] = u_phase.u_givens.u_boundary.u_recip.stage[6].div;

    function [1:0] row_of;
        input [3:0] index;
        begin
            row_of = (index < 6) ? 2'd0 : (index < 10) ? 2'd1 : 2'd2;
        end
    endfunction

    // A gain with this shift keeps every scaled part inside 26 bits
    function bounded;
        input [17:0] value;
        input [4:0]  amount;
        begin
            bounded = (value == 18'd0) || (amount >= 5'd6) || (amount == 5'd5 && value <= 18'h20000);
        end
    endfunction

    // Rows 0 to 2 only, because row 3 has no parts and a hand-off of row 3
    // can still be in flight when the next load starts.
    function in_flight;
        input [1:0] row;
        input       valid;
        begin
            in_flight = busy && valid && row != 2'd3;
        end
    endfunction

    integer s;
    integer t;
    integer r;

    always @* begin
        if (started) begin
            // Counters of the load
            assert (!busy || (part <= 4'd12 && asked <= 3'd4 && step >= {2'd0, asked}));
            assert (busy || ready == 3'd0);

            // Products in flight
            assert (!ready[1] || {1'b0, part} == {1'b0, ready_part[1]} + 5'd1);
            assert (!ready[2] || {1'b0, part} == {1'b0, ready_part[2]} + 5'd1 + ready[1]);
            assert (!ready[3] || {1'b0, part} == {1'b0, ready_part[3]} + 5'd1 + ready[1] + ready[2]);
            for (s = 1; s <= 3; s = s + 1) begin
                assert (!(busy && ready[s]) || gained[row_of(ready_part[s])]);
            end

            // Normalized diagonals and gains of the rows
            for (r = 0; r < 3; r = r + 1) begin
                assert (!(busy && step > r) || (length[r] <= 5'd13 && (length[r] == 5'd0) == (mantissa[r] == 18'd0)));
                assert (!(busy && gained[r]) || bounded(gain[r], shift[r]));
                assert (!(busy && r >= asked) || !gained[r]);
            end

            // Hand-offs in flight, one a row and in order of rows
            for (s = 1; s <= 8; s = s + 1) begin
                assert (busy || !pending[s] || pending_row[s] == 2'd3);
                if (in_flight(pending_row[s], pending[s])) begin
                    assert ({1'b0, pending_row[s]} < asked);
                    assert ((gained[2:0] >> pending_row[s]) == 3'd0);
                    assert (divisor[s] == mantissa[pending_row[s]]);
                end
                for (t = s + 1; t <= 8; t = t + 1) begin
                    assert (!(in_flight(pending_row[s], pending[s]) && in_flight(pending_row[t], pending[t]))
                            || pending_row[s] > pending_row[t]);
                end
            end

            // No part is clamped
            assert (!writing || (scaled <= 33'sd33554431 && scaled >= -33'sd33554432));
        end
    end

endmodule

bind lra_tile tile_94_invariant invariant (.*);
