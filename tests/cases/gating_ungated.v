// Netlist for the gating check's own test: two of four flops are gated
module gating_ungated(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;

  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_buf_1 clock_buffer (.A(gated_clk), .X(buffered_clk));
  sg13g2_dfrbpq_1 \q_reg[0]  (.CLK(gated_clk), .D(d[0]), .Q(q[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \q_reg[1]  (.CLK(buffered_clk), .D(d[1]), .Q(q[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \q_reg[2]  (.CLK(clk), .D(d[2]), .Q(q[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \q_reg[3]  (.CLK(clk), .D(d[3]), .Q(q[3]), .RESET_B(1'b1));
endmodule
