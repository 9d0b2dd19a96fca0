// Clock gate on the SG13G2 integrated gating cell
module lf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 gate_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
