// Scan shift of the netlist, with both clock pins driven from one source
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES_MAX = 1 << 16;

  real         period_ns = 40.0;
  int          cycles = 0;
  string       pattern_file = "";
  logic [7:0]  pattern [0:CYCLES_MAX-1];

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  wire  [31:0] out_data;
  wire         out_valid;
  wire  [3:0]  agc_ctrl;

  landfall_mpl dut (
    .cfg_clk   (clock),
    .cfg_rst_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_ack   (cfg_ack),
    .cfg_we    (1'b0),
    .cfg_addr  (8'h00),
    .cfg_wdata (16'h0000),
    .cfg_rdata (cfg_rdata),
    .adc_i     (10'h000),
    .adc_q     (10'h000),
    .adc_valid (1'b0),
    .clk       (clock),
    .rst_n     (1'b1),
    .out_data  (out_data),
    .out_valid (out_valid),
    .agc_ctrl  (agc_ctrl),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One line for each shift: scan_out after the rising edge that took the input
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    if (!$value$plusargs("patterns=%s", pattern_file) || cycles <= 0 || cycles > CYCLES_MAX) begin
      $display("ERROR needs +patterns=FILE and +cycles=N up to %0d", CYCLES_MAX);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int n = 0; n < cycles; n++) begin
      scan_in = pattern[n];
      #(period_ns / 2.0);
      clock = 1'b1;
      #(period_ns / 2.0);
      clock = 1'b0;
      $display("SHIFT %0d %b", n, scan_out);
    end
    $finish;
  end

endmodule
