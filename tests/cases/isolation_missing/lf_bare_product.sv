// Faulty module for the isolation check's own test: the products' operands
// come straight from their registers
module lf_bare_product (
  input  logic        clk,
  input  logic [9:0]  sample,
  input  logic [10:0] coefficient,
  output logic [20:0] product,
  output logic [19:0] square
);

  function automatic logic [20:0] multiply(logic [9:0] a, logic [10:0] b);
    return 21'($signed(a) * $signed(b));
  endfunction

  logic [9:0]  sample_held;
  logic [10:0] coefficient_held;

  always_ff @(posedge clk) begin
    sample_held      <= sample;
    coefficient_held <= coefficient;
    product          <= multiply(sample_held, coefficient_held);
    square           <= sample_held * sample_held;
  end

endmodule
