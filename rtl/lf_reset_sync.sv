// Reset synchronizer, asserted at once and released after two clock edges
module lf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] stage;

  // The only asynchronous reset of the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // Scan controls the reset straight from the pin
  assign rst_out = test_mode ? !rst_n_in : stage[1];

endmodule
