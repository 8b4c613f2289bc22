// Formal stand-in for the kit's clock gate: GCLK is high in the cycles that the gate is open
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = ENA | SE;

endmodule
