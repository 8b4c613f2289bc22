// Isolation clamp to 1: an OR gate placed in the always-on region
module cp_clamp_hi (
  input  logic data_in,
  input  logic clamp,
  output logic data_out
);

  OR2x2_ASAP7_75t_R u_or (
    .A (data_in),
    .B (clamp),
    .Y (data_out)
  );

endmodule
