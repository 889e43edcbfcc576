// Pipelined reciprocal of a normalized mantissa

module lra_recip #(
    parameter LEAD = 3
) (
    input  wire        clk,
    input  wire        en,
    input  wire [17:0] m,
    output wire [18:0] q
);

    // Latency 1 + ceil((19 - LEAD) / 3): seven cycles by default, six with LEAD = 4
    localparam STEPS = 19;
    localparam PER_STAGE = 3;
    localparam LATENCY = 1 + (STEPS - LEAD + PER_STAGE - 1) / PER_STAGE;

    genvar s;
    generate
        for (s = 0; s < LATENCY; s = s + 1) begin : stage
            localparam FIRST = (s == 0) ? 0 : LEAD + (s - 1) * PER_STAGE;
            localparam DONE = (s == 0) ? LEAD : (FIRST + PER_STAGE < STEPS) ? FIRST + PER_STAGE : STEPS;
            localparam COUNT = DONE - FIRST;

            wire [17:0] rem_in;
            wire [17:0] div_in;
            wire [DONE-1:0] quo_in;

            reg  [17:0] div;
            reg  [DONE-1:0] quo;

            reg  [18:0] partial;
            reg  [19:0] trial;
            reg  [DONE-1:0] bits;
            integer t;

            // Stage inputs
            if (s == 0) begin : head
                assign rem_in = 18'h10000;
                assign div_in = m;
                assign quo_in = {DONE{1'b0}};
            end else begin : link
                assign rem_in = stage[s-1].carry.rem;
                assign div_in = stage[s-1].div;
                assign quo_in = {stage[s-1].quo, {COUNT{1'b0}}};
            end

            // Restoring steps
            always @* begin
                partial = {1'b0, rem_in};
                bits = quo_in;
                for (t = 0; t < COUNT; t = t + 1) begin
                    trial = {partial, 1'b0} - {2'b00, div_in};
                    if (trial[19]) begin
                        partial = {partial[17:0], 1'b0};
                    end else begin
                        partial = trial[18:0];
                    end
                    bits[COUNT-1-t] = ~trial[19];
                end
            end

            always @(posedge clk) begin
                if (en) begin
                    div <= div_in;
                    quo <= bits;
                end
            end

            // Partial remainder, not needed after the last stage
            if (s < LATENCY - 1) begin : carry
                reg [17:0] rem;

                always @(posedge clk) begin
                    if (en) begin
                        rem <= partial[17:0];
                    end
                end
            end
        end
    endgenerate

    // Zero divisor
    wire nonzero = |stage[LATENCY-1].div;

    assign q = stage[LATENCY-1].quo & {19{nonzero}};

endmodule
