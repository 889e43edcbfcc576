// No invariant

module no_invariant (
    input wire clk
);
endmodule

bind lra_tile no_invariant invariant (.*);
