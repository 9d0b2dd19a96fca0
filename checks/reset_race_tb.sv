// cfg_rst_n falling across the cfg_clk edge that takes a request, on a netlist with its delays
`timescale 1ns / 1ps

module reset_race_tb;

  localparam real CFG_PERIOD_NS = 20.0;

  real         period_ns = 5.5556;
  real         phase_ns = 2.0;
  int          first_ps = -1000;
  int          last_ps = 200;
  int          step_ps = 2;
  string       sdf_file = "";

  logic        cfg_clk = 1'b0;
  logic        clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  wire         acc_valid;
  wire         acc_we;
  wire  [7:0]  acc_addr;
  wire  [15:0] acc_wdata;

  reset_race_port dut (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (16'h0005)
  );

  // Settings, delays and clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("first_ps=%d", first_ps));
    void'($value$plusargs("last_ps=%d", last_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
    #(phase_ns);
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #(CFG_PERIOD_NS / 2.0) cfg_clk = !cfg_clk;

  // Accesses the core performs
  // The core samples acc_valid and the held word at its clock edge, as the
  // register file does. An unknown acc_valid counts as an access.
  string accesses = "";
  int    access_count = 0;

  always @(posedge clk) begin
    if (acc_valid !== 1'b0) begin
      accesses = $sformatf("%s %b:%b:%h:%h", accesses, acc_valid, acc_we, acc_addr, acc_wdata);
      access_count++;
    end
  end

  // Output delays, to show that the SDF was applied
  realtime clk_edge = 0;
  realtime cfg_edge = 0;
  realtime valid_delay = -1;
  realtime ack_delay = -1;

  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(posedge cfg_clk) begin
    cfg_edge = $realtime;
  end

  always @(posedge acc_valid) begin
    if (acc_valid === 1'b1 && valid_delay < 0) begin
      valid_delay = $realtime - clk_edge;
    end
  end

  always @(posedge cfg_ack) begin
    if (cfg_ack === 1'b1 && ack_delay < 0) begin
      ack_delay = $realtime - cfg_edge;
    end
  end

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // cfg_ack at a level, within 40 cfg_clk cycles
  task automatic wait_ack(input logic level, output bit timed_out);
    int cycles = 0;
    timed_out = 0;
    while (cfg_ack !== level) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > 40) begin
        timed_out = 1;
        return;
      end
    end
  endtask

  // One trial: reset both domains, write RELEASE, then request a read of
  // STATUS while cfg_rst_n falls offset_ps from the edge that takes it. The
  // read's write data is the complement of the write's, so every data bit
  // shows which word it came from.
  task automatic trial(input int offset_ps);
    bit timed_out;

    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_cycles(10);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    cfg_cycles(4);

    accesses = "";
    access_count = 0;
    cfg_we = 1'b1;
    cfg_addr = 8'h03;
    cfg_wdata = 16'h0001;
    cfg_req = 1'b1;
    wait_ack(1'b1, timed_out);
    cfg_req = 1'b0;
    if (!timed_out) begin
      wait_ack(1'b0, timed_out);
    end
    cfg_cycles(2);
    $display("PREVIOUS %0d %0d%s%s", offset_ps, access_count, accesses, timed_out ? " timeout" : "");

    // The request rises at the falling edge before the edge that takes it.
    // Offsets down to one and a half periods early put the reset on the
    // edge before, where the mended port reads it.
    accesses = "";
    access_count = 0;
    fork
      begin
        #(1.5 * CFG_PERIOD_NS + offset_ps / 1000.0);
        cfg_rst_n = 1'b0;
      end
      begin
        @(negedge cfg_clk);
        cfg_we = 1'b0;
        cfg_addr = 8'h02;
        cfg_wdata = 16'hfffe;
        cfg_req = 1'b1;
      end
    join
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_cycles(10);
    cfg_rst_n = 1'b1;
    cfg_cycles(10);
    $display("TRIAL %0d held %b:%h:%h %0d%s", offset_ps, acc_we, acc_addr, acc_wdata, access_count, accesses);
  endtask

  int trials = 0;
  int offset_now = 0;

  initial begin
    #0;
    @(negedge cfg_clk);
    for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
      offset_now = offset;
      trial(offset);
      trials++;
    end
    $display("DELAY acc_valid %0d", int'(valid_delay * 1000.0));
    $display("DELAY cfg_ack %0d", int'(ack_delay * 1000.0));
    $display("DONE %0d", trials);
    $finish;
  end

endmodule
