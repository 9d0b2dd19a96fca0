// ADC port registers and the sample valid of each chain
module lf_adc_input (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [9:0] adc_i,
  input  logic [9:0] adc_q,
  input  logic       adc_valid,
  input  logic [1:0] chain_en,
  output logic [9:0] smp_i,
  output logic [9:0] smp_q,
  output logic [1:0] smp_valid,
  output logic [1:0] smp_valid_next
);

  logic rst_local;
  logic valid_port;
  logic sample_clk;

  // Local reset
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Valid port register
  // It needs no reset, because rst_local masks it one cycle later and so
  // drops every valid that arrived while rst was high.
  always_ff @(posedge clk) begin
    valid_port <= adc_valid;
  end

  // Sample port registers
  lf_clock_gate sample_gate (
    .clk     (clk),
    .enable  (adc_valid | rst_local),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_i <= adc_i;
    smp_q <= adc_q;
  end

  // Chain valids
  assign smp_valid_next = {2{valid_port & ~rst_local}} & chain_en;

  always_ff @(posedge clk) begin
    smp_valid <= smp_valid_next;
  end

endmodule
