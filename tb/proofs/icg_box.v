// Clock gate cell as a box

(* blackbox *)
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
endmodule
