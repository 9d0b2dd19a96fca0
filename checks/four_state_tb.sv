// Four-state run of landfall_mpl from unknown flops
`timescale 1ns / 1ps

module four_state_tb;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic [9:0]  adc_i = '0;
  logic [9:0]  adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic [31:0] out_data;
  logic        out_valid;
  logic [3:0]  agc_ctrl;
  logic [7:0]  scan_out;

  landfall_mpl dut (.*);

  always #2.778 clk = !clk;
  always #10.0 cfg_clk = !cfg_clk;

  // Unknown outputs, counted once the resets have settled
  logic checking = 1'b0;
  int   unknown_ack = 0;
  int   unknown_valid = 0;
  int   unknown_agc = 0;
  int   unknown_scan = 0;
  int   unknown_data = 0;
  int   unknown_rdata = 0;
  int   samples = 0;
  int   reads = 0;
  logic reading = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      unknown_valid += $isunknown(out_valid);
      unknown_agc   += $isunknown(agc_ctrl);
      unknown_scan  += $isunknown(scan_out);
      if (out_valid === 1'b1) begin
        samples      += 1;
        unknown_data += $isunknown(out_data);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      unknown_ack += $isunknown(cfg_ack);
      if (reading && cfg_ack === 1'b1) begin
        unknown_rdata += $isunknown(cfg_rdata);
      end
    end
  end

  // Four-phase register access
  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data);
    @(posedge cfg_clk);
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    reading   <= !write;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b1; cycle++) begin
      @(posedge cfg_clk);
    end
    reads   += !write && cfg_ack === 1'b1;
    cfg_req <= 1'b0;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b0; cycle++) begin
      @(posedge cfg_clk);
    end
    reading <= 1'b0;
  endtask

  // Every flop starts unknown, so the registered outputs must too
  int unknown_start = 0;

  initial begin
    #1;
    unknown_start = $isunknown(cfg_ack) + $isunknown(out_valid) + $isunknown(agc_ctrl);
  end

  initial begin
    // Resets of 8 cycles of each clock
    fork
      begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;

    // Stream chain 0 with both listeners on, then read the identifier
    access(1'b1, 8'h01, 16'h0007);
    access(1'b0, 8'h00, 16'h0000);

    // ADC samples, one in 8 cycles
    for (int n = 0; n < 160; n++) begin
      @(posedge clk);
      adc_i     <= 10'(n * 37 + 5);
      adc_q     <= 10'(n * 91 + 300);
      adc_valid <= 1'b1;
      @(posedge clk);
      adc_valid <= 1'b0;
      repeat (6) @(posedge clk);
    end
    repeat (64) @(posedge clk);

    $display("RESULT start %0d", unknown_start);
    $display("RESULT cfg_ack %0d", unknown_ack);
    $display("RESULT out_valid %0d", unknown_valid);
    $display("RESULT agc_ctrl %0d", unknown_agc);
    $display("RESULT scan_out %0d", unknown_scan);
    $display("RESULT out_data %0d %0d", unknown_data, samples);
    $display("RESULT cfg_rdata %0d %0d", unknown_rdata, reads);
    $finish;
  end

endmodule
