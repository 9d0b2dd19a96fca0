// Operand isolation
module lf_isolate #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d & {WIDTH{enable}};

endmodule
