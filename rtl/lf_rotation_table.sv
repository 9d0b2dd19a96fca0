// Rotation coefficients for one of 128 angles
module lf_rotation_table
  import lf_tables_pkg::*;
(
  input  logic        [6:0]  addr,
  output logic signed [10:0] cos,
  output logic signed [10:0] sin
);

  assign cos = ROT_COS[addr];
  assign sin = ROT_SIN[addr];

endmodule
