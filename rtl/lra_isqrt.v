// Pipelined integer square root

module lra_isqrt #(
    parameter W = 36,
    parameter LEAD = 3
) (
    input  wire                 clk,
    input  wire                 en,
    input  wire [W-1:0]         x,
    output wire [(W+1)/2-1:0]   root
);

    // Latency 1 + ceil(((W + 1) / 2 - LEAD) / 3) cycles: six for W = 36, seven for W = 37 (six with LEAD = 4)
    localparam STEPS = (W + 1) / 2;
    localparam PER_STAGE = 3;
    localparam LATENCY = 1 + (STEPS - LEAD + PER_STAGE - 1) / PER_STAGE;

    wire [2*STEPS-1:0] x_padded = x;

    genvar s;
    generate
        for (s = 0; s < LATENCY; s = s + 1) begin : stage
            localparam FIRST = (s == 0) ? 0 : LEAD + (s - 1) * PER_STAGE;
            localparam DONE = (s == 0) ? LEAD : (FIRST + PER_STAGE < STEPS) ? FIRST + PER_STAGE : STEPS;
            localparam COUNT = DONE - FIRST;
            localparam LEFT = 2 * (STEPS - DONE);
            localparam LEFT_IN = 2 * (STEPS - FIRST);

            wire [FIRST:0]     rem_in;
            wire [DONE-1:0]    root_in;
            wire [LEFT_IN-1:0] rest_in;

            reg  [DONE-1:0]    sqrt;

            reg  [DONE+2:0]    partial;
            reg  [DONE+3:0]    trial;
            reg  [DONE-1:0]    bits;
            reg  [LEFT_IN-1:0] pairs;
            integer t;

            // Stage inputs
            if (s == 0) begin : head
                assign rem_in = 1'b0;
                assign root_in = {DONE{1'b0}};
                assign rest_in = x_padded;
            end else begin : link
                assign rem_in = stage[s-1].carry.rem;
                assign root_in = {stage[s-1].sqrt, {COUNT{1'b0}}};
                assign rest_in = stage[s-1].keep.rest;
            end

            // Restoring steps
            always @* begin
                partial = {{(DONE+2-FIRST){1'b0}}, rem_in};
                bits = root_in;
                pairs = rest_in;
                for (t = 0; t < COUNT; t = t + 1) begin
                    partial = {partial[DONE:0], pairs[LEFT_IN-1:LEFT_IN-2]};
                    pairs = pairs << 2;
                    trial = {1'b0, partial} - {2'b00, bits >> (COUNT - t), 2'b01};
                    if (!trial[DONE+3]) begin
                        partial = trial[DONE+2:0];
                    end
                    bits[COUNT-1-t] = ~trial[DONE+3];
                end
            end

            always @(posedge clk) begin
                if (en) begin
                    sqrt <= bits;
                end
            end

            // Partial remainder, not needed after the last stage
            if (s < LATENCY - 1) begin : carry
                reg [DONE:0] rem;

                always @(posedge clk) begin
                    if (en) begin
                        rem <= partial[DONE:0];
                    end
                end
            end

            // Radicand bits still to come
            if (LEFT > 0) begin : keep
                reg [LEFT-1:0] rest;

                always @(posedge clk) begin
                    if (en) begin
                        rest <= rest_in[LEFT-1:0];
                    end
                end
            end
        end
    endgenerate

    assign root = stage[LATENCY-1].sqrt;

endmodule
