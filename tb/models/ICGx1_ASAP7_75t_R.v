// Simulation model of the kit's clock gate cell

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    // Latch the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
