// Self-checking top-level testbench of landfall_mpl
`timescale 1ns/1ps

module landfall_tb;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int SLOT_CYCLES = 8;
  localparam int RESET_CYCLES = 8;
  localparam int ACK_TIMEOUT = 256;
  localparam int DRAIN_CYCLES = 16384;
  localparam int QUIET_CYCLES = 1024;
  localparam int IDLE_CYCLES = 16384;
  localparam int ADC_SLOTS_MAX = 1 << 20;
  localparam int OUT_WORDS_MAX = 1 << 18;
  localparam int COMMITS_MAX = 4096;
  localparam int WRITES_MAX = 4096;

  // A live interval only counts when the ADC has run unbroken this long before it
  localparam int LIVE_LOOKBACK_CYCLES = 512;

  // Hold windows in ADC samples of chain 0, 4 to a decimated sample
  localparam int HOLD_TO_COMMIT_MIN = 4 * 116;
  localparam int HOLD_TO_COMMIT_MAX = 4 * 140;
  localparam int HOLD_TIMEOUT_MIN = 4 * 128 - 4;
  localparam int HOLD_LONE_MAX = 4 * 144;

  // A lock without an SFD ends at the twelfth symbol boundary, in ADC samples of chain 1
  localparam int ZIGBEE_HOLD_MAX = 4 * 12 * 64 + 8;

  // Latest hold edge after the slot in which the model makes it
  localparam int HOLD_EDGE_LATE_SLOTS = 12;

  localparam int HOLD_EDGES_MAX = 4096;

  // The last word of a frame that passed its check leaves this close to the commit's fall, either way. A word
  // that waits for its chain's next sample comes at least 32 cycles late, even with the converter running.
  localparam int LAST_WORD_LATE_CYCLES = 16;
  localparam int LAST_WORD_EARLY_CYCLES = 4;

  // How a case makes a timed write, in the top digit of its slot
  localparam int WRITE_PLAIN = 0;
  localparam int WRITE_ON_RISE = 1;
  localparam int WRITE_IN_FLIGHT = 2;
  localparam int WRITE_IN_STREAM = 3;

  // The core performs an access at the fourth clk edge after the cfg_clk edge that takes it. A disabled
  // chain's hold line is low on agc_ctrl from the third edge after that, or from the second while its
  // branch still works on earlier samples. A branch can work for up to about 8 HISTORY_DEPTH cycles after
  // the last ADC sample, so a write is held to the third edge only when it is idle, with no sample in the
  // IDLE_WINDOW_CYCLES before it. A busy one may take either edge.
  localparam int ACCESS_EDGE = 4;
  localparam int HOLD_DROP_EDGE = 7;
  localparam int HOLD_DROP_EDGE_BUSY = 6;
  localparam int HISTORY_DEPTH = 64;
  localparam int IDLE_WINDOW_CYCLES = 8 * HISTORY_DEPTH + 128;

  // Least clearance between a timed request's cfg_clk edge and any clk rise
  localparam real EDGE_GUARD_NS = 0.3;

  // Empty cycles ahead of the sample that an in-flight disable catches in the chain
  localparam int IN_FLIGHT_QUIET_CYCLES = 128;

  // Cycles from the sample ahead of an in-stream disable to the edge that performs it. A branch works on a
  // decimated sample from 43 to 50 cycles after the ADC sample that completes it (to 52 on the 802.15.4
  // branch), so the disable meets it there.
  localparam int IN_STREAM_CYCLES = 47;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_RELEASE = 8'h03;
  localparam logic [7:0] ADDR_NCO0_LO = 8'h04;
  localparam logic [7:0] ADDR_NCO1_LO = 8'h06;
  localparam logic [7:0] ADDR_BLE_AA_LO = 8'h08;
  localparam logic [7:0] ADDR_COMMITS = 8'h10;
  localparam logic [7:0] ADDR_FAILS = 8'h11;
  localparam logic [7:0] ADDR_FRAME_SKIP = 8'h12;
  localparam logic [7:0] ADDR_BLE_HEADER = 8'h13;
  localparam logic [7:0] ADDR_ZB_PHR = 8'h14;
  localparam logic [7:0] ADDR_LAST = 8'h14;

  localparam int KIND_UNUSED = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_WO = 3;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic [15:0] cfg_rdata;
  logic [9:0]  adc_i = '0;
  logic [9:0]  adc_q = '0;
  logic        adc_valid = 1'b0;
  logic [31:0] out_data;
  logic        out_valid;
  logic [3:0]  agc_ctrl;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  landfall_mpl dut (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_valid (adc_valid),
    .clk       (clk),
    .rst_n     (rst_n),
    .out_data  (out_data),
    .out_valid (out_valid),
    .agc_ctrl  (agc_ctrl),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run options
  real   period_ns = 5.5556;
  string test_name = "";
  string case_list = "";
  string case_name = "";

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = !cfg_clk;
  end

  // Verdict
  bit failed = 1'b0;

  function automatic string now();
    return $sformatf("%.3f ns", $realtime);
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("error at %s: %s", now(), reason);
      $display("BENCH FAIL: %s", reason);
      $finish;
    end
  endtask

  // Case data
  logic [31:0] adc_mem [0:ADC_SLOTS_MAX-1];
  logic [31:0] out_mem [0:OUT_WORDS_MAX-1];
  logic [31:0] commit_mem [0:COMMITS_MAX-1];
  logic [47:0] write_mem [0:WRITES_MAX-1];
  logic [31:0] agc_mem [0:HOLD_EDGES_MAX-1];
  logic [23:0] final_mem [0:15];
  logic [7:0]  first_phase_mem [0:COMMITS_MAX-1];
  logic [39:0] last_word_mem [0:COMMITS_MAX-1];
  int final_count = 0;
  int last_word_count = 0;
  int hold_edge_slot [2][0:HOLD_EDGES_MAX-1];
  bit hold_edge_value [2][0:HOLD_EDGES_MAX-1];
  int hold_edge_count [2];
  int adc_count = 0;
  int out_count = 0;
  int commit_count = 0;
  int write_count = 0;
  int ble_commits_expected = 0;
  int zigbee_commits_expected = 0;

  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
    end else begin
      $fclose(fd);
    end
  endtask

  task automatic load_case(input string name);
    require_file(case_path(name, "regs"));
    require_file(case_path(name, "adc"));
    require_file(case_path(name, "out"));
    require_file(case_path(name, "commits"));
    require_file(case_path(name, "agc"));
    require_file(case_path(name, "final"));
    require_file(case_path(name, "frames"));
    require_file(case_path(name, "ends"));

    // Unloaded entries keep a value that no file holds
    for (int n = 0; n < ADC_SLOTS_MAX; n++) begin
      adc_mem[n] = '1;
    end
    for (int n = 0; n < OUT_WORDS_MAX; n++) begin
      out_mem[n] = '1;
    end
    for (int n = 0; n < COMMITS_MAX; n++) begin
      commit_mem[n] = '1;
    end
    for (int n = 0; n < WRITES_MAX; n++) begin
      write_mem[n] = '1;
    end
    $readmemh(case_path(name, "regs"), write_mem);
    $readmemh(case_path(name, "adc"), adc_mem);
    $readmemh(case_path(name, "out"), out_mem);
    $readmemh(case_path(name, "commits"), commit_mem);
    for (int n = 0; n < HOLD_EDGES_MAX; n++) begin
      agc_mem[n] = '1;
    end
    for (int n = 0; n < 16; n++) begin
      final_mem[n] = '1;
    end
    for (int n = 0; n < COMMITS_MAX; n++) begin
      first_phase_mem[n] = '1;
    end
    $readmemh(case_path(name, "agc"), agc_mem);
    $readmemh(case_path(name, "final"), final_mem);
    $readmemh(case_path(name, "frames"), first_phase_mem);

    for (int n = 0; n < COMMITS_MAX; n++) begin
      last_word_mem[n] = '1;
    end
    $readmemh(case_path(name, "ends"), last_word_mem);

    // ADC slots
    adc_count = 0;
    while (adc_count < ADC_SLOTS_MAX && adc_mem[adc_count] != '1) begin
      if (adc_mem[adc_count][31:21] != '0 || (adc_mem[adc_count][20] && adc_mem[adc_count][19:0] != '0)) begin
        fail($sformatf("case %s: ADC slot %0d holds %h", name, adc_count, adc_mem[adc_count]));
      end
      adc_count++;
    end
    if (adc_count == 0) begin
      fail($sformatf("case %s has no ADC slots", name));
    end

    // Expected words, ended by FFFFFFFF
    out_count = 0;
    while (out_count < OUT_WORDS_MAX && out_mem[out_count] != 32'hFFFF_FFFF) begin
      out_count++;
    end
    if (out_count == OUT_WORDS_MAX) begin
      fail($sformatf("case %s: output stream has no end mark", name));
    end

    // Commits, ended by F
    commit_count = 0;
    ble_commits_expected = 0;
    zigbee_commits_expected = 0;
    while (commit_count < COMMITS_MAX && commit_mem[commit_count] != 32'hF) begin
      case (commit_mem[commit_count])
        32'h1: ble_commits_expected++;
        32'h2: zigbee_commits_expected++;
        default: fail($sformatf("case %s: commit entry %0d holds %h", name, commit_count, commit_mem[commit_count]));
      endcase
      commit_count++;
    end
    if (commit_count == COMMITS_MAX) begin
      fail($sformatf("case %s: commit list has no end mark", name));
    end

    // Register writes, ended by FFFFFF. A write with a slot number goes in ahead of that slot's sample.
    write_count = 0;
    while (write_count < WRITES_MAX && write_mem[write_count] != 48'h00_0000_FF_FFFF) begin
      if (write_count > 0 && write_slot(write_count) < write_slot(write_count - 1)) begin
        fail($sformatf("case %s: register write %0d is out of slot order", name, write_count));
      end
      if (write_mode(write_count) > WRITE_IN_STREAM
          || (write_mode(write_count) != WRITE_PLAIN && write_mem[write_count][23:16] != ADDR_CTRL)) begin
        fail($sformatf("case %s: register write %0d holds %h", name, write_count, write_mem[write_count]));
      end
      write_count++;
    end
    if (write_count == WRITES_MAX) begin
      fail($sformatf("case %s: register writes have no end mark", name));
    end

    // Hold edges of the model, ended by FFFFFFFF: slot, agc_ctrl bit, level
    hold_edge_count[0] = 0;
    hold_edge_count[1] = 0;
    for (int n = 0; n < HOLD_EDGES_MAX && agc_mem[n] != 32'hFFFF_FFFF; n++) begin
      int hold_bit;
      if (agc_mem[n][7:4] != 4'd2 && agc_mem[n][7:4] != 4'd3) begin
        fail($sformatf("case %s: hold edge %0d holds %h", name, n, agc_mem[n]));
      end
      hold_bit = int'(agc_mem[n][7:4]) - 2;
      hold_edge_slot[hold_bit][hold_edge_count[hold_bit]] = int'(agc_mem[n][31:8]);
      hold_edge_value[hold_bit][hold_edge_count[hold_bit]] = agc_mem[n][0];
      hold_edge_count[hold_bit]++;
    end
    // Registers read at the end, ended by FFFFFF: address, value
    final_count = 0;
    while (final_count < 16 && final_mem[final_count] != 24'hFF_FFFF) begin
      final_count++;
    end
    if (final_count == 0 || final_count == 16) begin
      fail($sformatf("case %s: register values at the end have no entry or no end mark", name));
    end

    // Phase of each commit's first word, ended by FF
    for (int n = 0; n < commit_count; n++) begin
      if (first_phase_mem[n] > 8'd63) begin
        fail($sformatf("case %s: no first phase for commit %0d", name, n));
      end
    end

    // Last words of the frames that passed their check, ended by FFFFFF: commit, word index
    last_word_count = 0;
    while (last_word_count < COMMITS_MAX && last_word_mem[last_word_count][23:0] != 24'hFF_FFFF) begin
      if (last_word_commit(last_word_count) >= commit_count || last_word_word(last_word_count) >= out_count
          || (last_word_count > 0 && last_word_commit(last_word_count) <= last_word_commit(last_word_count - 1))) begin
        fail($sformatf("case %s: last word entry %0d holds %h", name, last_word_count, last_word_mem[last_word_count]));
      end
      last_word_count++;
    end
    if (last_word_count == COMMITS_MAX || last_word_mem[last_word_count] !== 40'h00_00FF_FFFF) begin
      fail($sformatf("case %s: last word list has no end mark", name));
    end

    $display("case %s: %0d ADC slots, %0d output words, %0d commits, %0d register writes, %0d and %0d hold edges",
             name, adc_count, out_count, commit_count, write_count, hold_edge_count[0], hold_edge_count[1]);
  endtask

  // Register table
  int          reg_kind [0:255];
  logic [15:0] reg_reset [0:255];
  logic [15:0] reg_mask [0:255];
  logic [15:0] shadow [0:255];

  task automatic define_register(input logic [7:0] address, input int kind, input logic [15:0] reset_value,
                                 input logic [15:0] mask);
    reg_kind[address] = kind;
    reg_reset[address] = reset_value;
    reg_mask[address] = mask;
  endtask

  initial begin
    for (int address = 0; address < 256; address++) begin
      define_register(address[7:0], KIND_UNUSED, 16'h0000, 16'h0000);
    end
    define_register(8'h00, KIND_RO, 16'h4C46, 16'h0000);
    define_register(8'h01, KIND_RW, 16'h0003, 16'h001F);
    define_register(8'h02, KIND_RO, 16'h0000, 16'h0000);
    define_register(8'h03, KIND_WO, 16'h0000, 16'h0000);
    define_register(8'h04, KIND_RW, 16'h0000, 16'hFFFF);
    define_register(8'h05, KIND_RW, 16'h0000, 16'h00FF);
    define_register(8'h06, KIND_RW, 16'h0000, 16'hFFFF);
    define_register(8'h07, KIND_RW, 16'h0000, 16'h00FF);
    define_register(8'h08, KIND_RW, 16'hBED6, 16'hFFFF);
    define_register(8'h09, KIND_RW, 16'h8E89, 16'hFFFF);
    define_register(8'h0A, KIND_RW, 16'h1C88, 16'hFFFF);
    define_register(8'h0B, KIND_RW, 16'h0025, 16'h003F);
    define_register(8'h0C, KIND_RW, 16'h0025, 16'h00FF);
    define_register(8'h0D, KIND_RW, 16'h007F, 16'hFFFF);
    define_register(8'h0E, KIND_RW, 16'h03E8, 16'h3FFF);
    define_register(8'h0F, KIND_RW, 16'h7F05, 16'h7F7F);
    define_register(8'h10, KIND_RO, 16'h0000, 16'h0000);
    define_register(8'h11, KIND_RO, 16'h0000, 16'h0000);
    define_register(8'h12, KIND_RO, 16'h0000, 16'h0000);
    define_register(8'h13, KIND_RO, 16'h0000, 16'h0000);
    define_register(8'h14, KIND_RO, 16'h0000, 16'h0000);
    reset_shadow();
  end

  function automatic void reset_shadow();
    for (int address = 0; address < 256; address++) begin
      shadow[address] = reg_reset[address];
    end
  endfunction

  // Status and counters are known only while no sample has reached the core since its reset
  bit core_quiet_since_reset = 1'b0;

  function automatic bit read_known(input logic [7:0] address);
    if (address == ADDR_STATUS || address == ADDR_COMMITS || address == ADDR_FAILS || address == ADDR_FRAME_SKIP
        || address == ADDR_BLE_HEADER || address == ADDR_ZB_PHR) begin
      return core_quiet_since_reset;
    end
    return 1'b1;
  endfunction

  task automatic check_read(input logic [7:0] address, input logic [15:0] value);
    if (address == ADDR_STATUS && value[15:6] != '0) begin
      fail($sformatf("STATUS read %h: bits 15 to 6 must read 0", value));
    end
    if (read_known(address) && value !== shadow[address]) begin
      fail($sformatf("read of address %h: expected %h, seen %h", address, shadow[address], value));
    end
  endtask

  // Register port monitor
  bit          cfg_monitor_on = 1'b0;
  bit          cfg_req_before = 1'b0;
  bit          cfg_ack_before = 1'b0;
  bit          cfg_we_held = 1'b0;
  logic [7:0]  cfg_addr_held = '0;
  logic [15:0] cfg_wdata_held = '0;
  logic [15:0] cfg_rdata_first = '0;
  int          cfg_reset_edges = 0;
  int          cfg_edges_since_reset = 1000;
  bit          ack_in_core_reset = 1'b0;
  int          acks_this_request = 0;

  always @(posedge cfg_clk) begin
    if (cfg_monitor_on) begin
      if (!cfg_rst_n) begin
        cfg_reset_edges++;
        cfg_edges_since_reset = 0;
      end else begin
        cfg_reset_edges = 0;
        cfg_edges_since_reset++;
      end

      // Acknowledge held low in reset
      // The port reads its reset through a flop of cfg_clk, so cfg_ack
      // clears at the second edge with cfg_rst_n low.
      if (cfg_reset_edges >= 3 && cfg_ack) begin
        fail("cfg_ack high while cfg_rst_n is low");
      end

      if (cfg_ack && !cfg_ack_before && !rst_n) begin
        ack_in_core_reset = 1'b1;
      end

      // Four-phase order
      if (cfg_ack && !cfg_ack_before && !cfg_req_before) begin
        fail("cfg_ack rose with no request");
      end
      if (!cfg_ack && cfg_ack_before && cfg_req_before && cfg_edges_since_reset > 2) begin
        fail("cfg_ack fell while cfg_req was high");
      end

      // One acknowledge for each request
      if (cfg_req && !cfg_req_before) begin
        acks_this_request = 0;
      end
      if (cfg_ack && !cfg_ack_before) begin
        acks_this_request++;
        if (acks_this_request > 1) begin
          fail("cfg_ack rose twice for one request");
        end
      end

      // Controller holds its request fields
      if (cfg_req && !cfg_req_before) begin
        cfg_we_held = cfg_we;
        cfg_addr_held = cfg_addr;
        cfg_wdata_held = cfg_wdata;
      end
      if (cfg_req && !cfg_ack && (cfg_we != cfg_we_held || cfg_addr != cfg_addr_held || cfg_wdata != cfg_wdata_held)) begin
        fail("request fields changed before cfg_ack");
      end

      // Read data holds while acknowledged
      if (cfg_ack && !cfg_ack_before) begin
        cfg_rdata_first = cfg_rdata;
      end
      if (cfg_ack && cfg_ack_before && !cfg_we_held && cfg_rdata !== cfg_rdata_first) begin
        fail($sformatf("cfg_rdata changed while cfg_ack high: %h then %h", cfg_rdata_first, cfg_rdata));
      end

      cfg_req_before = cfg_req;
      cfg_ack_before = cfg_ack;
    end
  end

  // Register driver
  int access_count = 0;

  task automatic wait_ack(input logic level, input string what);
    int cycles;
    cycles = 0;
    while (cfg_ack !== level) begin
      @(negedge cfg_clk);
      if (rst_n && cfg_rst_n) begin
        cycles++;
      end
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack %s for %s within %0d cfg_clk cycles", level ? "rise" : "fall", what, ACK_TIMEOUT));
      end
    end
  endtask

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value);
    string what;
    what = write ? $sformatf("write %h to %h", data, address) : $sformatf("read of %h", address);
    @(negedge cfg_clk);
    wait_ack(1'b0, what);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    end_access(what, value);
  endtask

  task automatic end_access(input string what, output logic [15:0] value);
    wait_ack(1'b1, what);
    value = cfg_rdata;

    // The controller may hold its request for a while after the acknowledge
    repeat (access_count % 4) @(negedge cfg_clk);
    access_count++;
    cfg_req = 1'b0;
    wait_ack(1'b0, what);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    cfg_access(1'b1, address, data, value);
    if (reg_kind[address] == KIND_RW) begin
      shadow[address] = data & reg_mask[address];
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    cfg_access(1'b0, address, 16'h0000, value);
    check_read(address, value);
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [15:0] value;
    reg_read(address, value);
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 256; address++) begin
      reg_check(address[7:0]);
    end
  endtask

  // Clock edges
  real clk_rise_ns = -1.0;
  real clk_period_ns = 0.0;
  real cfg_rise_ns = -1.0;

  always @(posedge clk) begin
    if (clk_rise_ns >= 0.0) begin
      clk_period_ns = $realtime - clk_rise_ns;
    end
    clk_rise_ns = $realtime;
  end

  always @(posedge cfg_clk) begin
    cfg_rise_ns = $realtime;
  end

  function automatic real clk_rise_after(input real time_ns);
    return clk_rise_ns + ($floor((time_ns - clk_rise_ns) / clk_period_ns) + 1.0) * clk_period_ns;
  endfunction

  // A timed request goes in at a cfg_clk edge with no clk rise within EDGE_GUARD_NS of it, so the
  // clk edges after it count the same in RTL and in netlist simulation
  function automatic real request_edge(input real lead_ns);
    real edge_ns;
    edge_ns = cfg_rise_ns + CFG_PERIOD_NS;
    while (edge_ns < $realtime + lead_ns
           || clk_rise_after(edge_ns - EDGE_GUARD_NS) <= edge_ns + EDGE_GUARD_NS) begin
      edge_ns += CFG_PERIOD_NS;
    end
    return edge_ns;
  endfunction

  task automatic timed_write(input logic [7:0] address, input logic [15:0] data, input real edge_ns);
    string what;
    logic [15:0] value;
    what = $sformatf("timed write %h to %h", data, address);
    wait_ack(1'b0, what);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    while ($realtime < edge_ns - CFG_PERIOD_NS / 2.0 - 0.001) begin
      @(negedge cfg_clk);
    end
    if ($realtime > edge_ns - CFG_PERIOD_NS / 2.0 + 0.001) begin
      fail($sformatf("%s missed its cfg_clk edge at %.3f ns", what, edge_ns));
    end
    cfg_req = 1'b1;
    end_access(what, value);
  endtask

  // Disabled chains, whose hold lines must stay low until the chain is enabled again
  bit [1:0] hold_off = '0;
  bit [1:0] chain_off = '0;
  bit [1:0] batch_disabled = '0;

  // Hold lines dropped by CTRL writes, in the case and in the run
  int hold_drops = 0;
  int idle_drops [2] = '{0, 0};
  int busy_drops [2][HOLD_DROP_EDGE_BUSY:HOLD_DROP_EDGE] = '{'{0, 0}, '{0, 0}};

  always @(negedge clk) begin
    for (int chain = 0; chain < 2; chain++) begin
      if (hold_off[chain] && agc_ctrl[2 + chain] !== 1'b0) begin
        fail($sformatf("%s high while chain %0d is disabled", hold_name(chain), chain));
      end
    end
  end

  always @(negedge rst_n) begin
    hold_off = '0;
    chain_off = '0;
  end

  // Hold lines in the clk edges after the cfg_clk edge that takes a CTRL write
  task automatic check_hold_drop(input logic [15:0] data, input logic [1:0] dropped, input logic [1:0] raised,
                                 input real edge_ns);
    logic [1:0] levels;
    longint     perform_cycle;
    bit         idle;
    int         fall_edge [2];
    string      write_text;
    string      window_text;
    string      expected_text;
    while ($realtime < edge_ns - 0.001) begin
      @(posedge cfg_clk);
    end
    levels = agc_ctrl[3:2];
    fall_edge = '{0, 0};
    idle = 1'b0;
    write_text = $sformatf("the cfg_clk edge at %.3f ns that took CTRL %h", edge_ns, data);
    window_text = "";
    expected_text = $sformatf("%0d or %0d", HOLD_DROP_EDGE_BUSY, HOLD_DROP_EDGE);
    for (int count = 1; count <= HOLD_DROP_EDGE; count++) begin
      @(posedge clk);
      if (count == ACCESS_EDGE) begin
        perform_cycle = cycle;
      end
      @(negedge clk);
      if (count == ACCESS_EDGE) begin
        hold_off &= ~raised;
        chain_off &= ~raised;

        // Read half a cycle later, so a sample on the performing edge itself is counted
        idle = adc_last_cycle < 0 || perform_cycle - adc_last_cycle > IDLE_WINDOW_CYCLES;
        if (idle) begin
          window_text = $sformatf("no ADC sample in the %0d cycles before the write", IDLE_WINDOW_CYCLES);
          expected_text = $sformatf("%0d", HOLD_DROP_EDGE);
        end else begin
          window_text = $sformatf("last ADC sample %0d cycles before the write", perform_cycle - adc_last_cycle);
        end
      end
      for (int chain = 0; chain < 2; chain++) begin
        if (dropped[chain] && levels[chain] && fall_edge[chain] == 0 && !agc_ctrl[2 + chain]) begin
          fall_edge[chain] = count;
          if (count < HOLD_DROP_EDGE_BUSY || (count < HOLD_DROP_EDGE && idle)) begin
            fail($sformatf("%s fell at clk edge %0d after %s, expected at edge %s (%s)", hold_name(chain), count,
                           write_text, expected_text, window_text));
          end
        end
        if (dropped[chain] && count == HOLD_DROP_EDGE && agc_ctrl[2 + chain]) begin
          fail($sformatf("%s still high at clk edge %0d after %s (%s)", hold_name(chain), count, write_text,
                         window_text));
        end
        if (dropped != '0 && !dropped[chain] && agc_ctrl[2 + chain] !== levels[chain]) begin
          fail($sformatf("%s moved at clk edge %0d after %s", hold_name(chain), count, write_text));
        end
      end
    end
    hold_off |= dropped;

    for (int chain = 0; chain < 2; chain++) begin
      if (dropped[chain] && levels[chain] && !failed) begin
        hold_drops++;
        if (idle) begin
          idle_drops[chain]++;
        end else begin
          busy_drops[chain][fall_edge[chain]]++;
        end
        $display("CTRL %h taken at the cfg_clk edge at %.3f ns: %s low from clk edge %0d, %s", data, edge_ns,
                 hold_name(chain), fall_edge[chain], window_text);
      end
    end
  endtask

  task automatic ctrl_write(input logic [15:0] data, input real edge_ns);
    logic [1:0] dropped;
    logic [1:0] raised;
    dropped = shadow[ADDR_CTRL][1:0] & ~data[1:0];
    raised = ~shadow[ADDR_CTRL][1:0] & data[1:0];
    chain_off |= dropped;
    batch_disabled |= dropped;
    fork
      timed_write(ADDR_CTRL, data, edge_ns);
      check_hold_drop(data, dropped, raised, edge_ns);
    join
    shadow[ADDR_CTRL] = data & reg_mask[ADDR_CTRL];
  endtask

  task automatic wait_hold_rise(input int chain);
    int cycles;
    cycles = 0;
    while (agc_ctrl[2 + chain] !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > HOLD_EDGE_LATE_SLOTS * SLOT_CYCLES) begin
        fail($sformatf("case %s: %s did not rise within %0d cycles of slot %0d", case_name, hold_name(chain), cycles,
                       slot_now));
      end
    end
  endtask

  // Cycle count and ADC monitor
  longint cycle = 0;
  longint adc_last_cycle = -1;
  longint adc_run_start = -1;
  longint adc_interval_min = 0;
  int     adc_sent = 0;

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (adc_valid) begin
      if (adc_last_cycle >= 0 && cycle - adc_last_cycle <= SLOT_CYCLES) begin
        if (adc_interval_min == 0 || cycle - adc_last_cycle < adc_interval_min) begin
          adc_interval_min = cycle - adc_last_cycle;
        end
      end else begin
        adc_run_start = cycle;
      end
      adc_last_cycle = cycle;
    end
  end

  function automatic string protocol_name(input int code);
    return code == 1 ? "BLE" : "802.15.4";
  endfunction

  // Output monitor
  bit     monitor_on = 1'b0;
  bit     case_active = 1'b0;
  bit     stream_mode = 1'b0;
  bit     outputs_held_low = 1'b0;
  int     out_index = 0;
  int     commit_index = 0;
  longint out_last_cycle = -1;
  longint out_interval_max = 0;
  int     out_interval_word = 0;
  int     out_live_intervals = 0;
  longint commit_change_cycle = 0;
  logic [3:0] agc_before = '0;
  logic [1:0] hold_level_before = '0;
  logic [1:0] frame_commit_before = '0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (outputs_held_low && (out_valid || agc_ctrl != '0)) begin
        fail($sformatf("outputs not quiet during core reset: out_valid %b, agc_ctrl %b", out_valid, agc_ctrl));
      end

      // Stream words
      if (out_valid) begin
        if (out_last_cycle >= 0 && cycle - out_last_cycle < SLOT_CYCLES) begin
          fail($sformatf("out_valid pulses %0d cycles apart", cycle - out_last_cycle));
        end
        if (!case_active) begin
          fail($sformatf("out_valid with no case running, out_data %h", out_data));
        end else if (out_index >= out_count) begin
          fail($sformatf("case %s: output word %0d beyond the %0d expected: seen %h", case_name, out_index,
                         out_count, out_data));
        end else if (out_data !== out_mem[out_index]) begin
          fail($sformatf("case %s: output word %0d: expected %h, seen %h", case_name, out_index,
                         out_mem[out_index], out_data));
        end

        // Live interval
        if (out_last_cycle >= 0
            && commit_change_cycle < out_last_cycle
            && (agc_ctrl[1:0] != 2'b00 || stream_mode)
            && adc_run_start >= 0 && adc_run_start + LIVE_LOOKBACK_CYCLES <= out_last_cycle
            && cycle - adc_last_cycle <= SLOT_CYCLES) begin
          out_live_intervals++;
          if (cycle - out_last_cycle > out_interval_max) begin
            out_interval_max = cycle - out_last_cycle;
            out_interval_word = out_index;
          end
        end

        out_index++;
        out_last_cycle = cycle;
      end

      // Commit sequence
      if (agc_ctrl[1:0] != agc_before[1:0]) begin
        commit_change_cycle = cycle;
      end
      if (agc_ctrl[1:0] == 2'b11) begin
        fail("commit_ble and commit_zigbee both high");
      end
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (agc_ctrl[bit_index] && !agc_before[bit_index]) begin
          if (!case_active) begin
            fail($sformatf("commit on agc_ctrl %b with no case running", agc_ctrl));
          end else if (commit_index >= commit_count) begin
            fail($sformatf("case %s: commit %0d (%s) beyond the %0d expected", case_name, commit_index,
                           protocol_name(bit_index + 1), commit_count));
          end else if (commit_mem[commit_index] != 32'(bit_index + 1)) begin
            fail($sformatf("case %s: commit %0d: expected %s, seen %s", case_name, commit_index,
                           protocol_name(int'(commit_mem[commit_index])), protocol_name(bit_index + 1)));
          end
          commit_index++;
        end
      end
    end
    agc_before = agc_ctrl;
  end

  // Hold of the BLE preamble detector
  bit     hold_check_on = 1'b0;
  bit     hold_high = 1'b0;
  int     hold_rise_sample = 0;
  longint hold_fall_cycle = -1;
  int     hold_fall_sample = 0;
  bit     hold_waits_commit = 1'b0;
  int     hold_frames = 0;
  int     hold_timeouts = 0;
  bit     commit_ble_before = 1'b0;

  always @(posedge clk) begin
    if (monitor_on && hold_check_on) begin
      if (agc_ctrl[2] && !hold_high) begin
        hold_high = 1'b1;
        hold_rise_sample = adc_sent;
        hold_waits_commit = 1'b0;
      end

      if (agc_ctrl[0] && !commit_ble_before) begin
        if (hold_high || (hold_waits_commit && cycle - hold_fall_cycle <= SLOT_CYCLES)) begin
          if (adc_sent - hold_rise_sample < HOLD_TO_COMMIT_MIN || adc_sent - hold_rise_sample > HOLD_TO_COMMIT_MAX) begin
            fail($sformatf("hold_ble rose %0d samples before commit_ble, expected %0d to %0d", adc_sent - hold_rise_sample,
                           HOLD_TO_COMMIT_MIN, HOLD_TO_COMMIT_MAX));
          end
          hold_frames++;
          hold_waits_commit = 1'b0;
        end else begin
          fail("commit_ble rose without hold_ble before it");
        end
      end

      if (!agc_ctrl[2] && hold_high) begin
        hold_high = 1'b0;
        hold_fall_cycle = cycle;
        hold_fall_sample = adc_sent;
        hold_waits_commit = !agc_ctrl[0] && !chain_off[0];
      end

      // A fall with no commit close behind is a timeout. A lone preamble meets the
      // threshold only near its end, while a payload can meet it again and stretch the hold.
      if (hold_waits_commit && cycle - hold_fall_cycle > SLOT_CYCLES) begin
        hold_waits_commit = 1'b0;
        if (hold_fall_sample - hold_rise_sample < HOLD_TIMEOUT_MIN) begin
          fail($sformatf("hold_ble fell %0d samples after it rose with no commit, expected at least %0d",
                         hold_fall_sample - hold_rise_sample, HOLD_TIMEOUT_MIN));
        end
        if (hold_fall_sample - hold_rise_sample <= HOLD_LONE_MAX) begin
          hold_timeouts++;
        end
        $display("hold_ble timed out after %0d samples", hold_fall_sample - hold_rise_sample);
      end
    end
    commit_ble_before = agc_ctrl[0];
  end

  // A core reset inside a case ends the checks against the model until the next case
  bit case_checks_on = 1'b0;

  always @(negedge rst_n) begin
    case_checks_on = 1'b0;
  end

  // Hold edges against the model, in ADC slots
  int slot_now = 0;
  int hold_edge_index [2];
  int hold_edge_late_max = 0;

  always @(posedge clk) begin
    if (monitor_on && case_active && case_checks_on) begin
      for (int hold_bit = 0; hold_bit < 2; hold_bit++) begin
        if (agc_ctrl[2 + hold_bit] !== hold_level_before[hold_bit]) begin
          int index;
          index = hold_edge_index[hold_bit];
          if (index >= hold_edge_count[hold_bit]) begin
            fail($sformatf("case %s: %s edge to %b in slot %0d, beyond the %0d edges expected", case_name,
                           hold_name(hold_bit), agc_ctrl[2 + hold_bit], slot_now, hold_edge_count[hold_bit]));
          end else if (hold_edge_value[hold_bit][index] !== agc_ctrl[2 + hold_bit]
                       || slot_now < hold_edge_slot[hold_bit][index]
                       || slot_now > hold_edge_slot[hold_bit][index] + HOLD_EDGE_LATE_SLOTS) begin
            fail($sformatf("case %s: %s edge %0d to %b in slot %0d, expected to %b in slot %0d to %0d", case_name,
                           hold_name(hold_bit), index, agc_ctrl[2 + hold_bit], slot_now,
                           hold_edge_value[hold_bit][index], hold_edge_slot[hold_bit][index],
                           hold_edge_slot[hold_bit][index] + HOLD_EDGE_LATE_SLOTS));
          end else if (slot_now - hold_edge_slot[hold_bit][index] > hold_edge_late_max) begin
            hold_edge_late_max = slot_now - hold_edge_slot[hold_bit][index];
          end
          hold_edge_index[hold_bit]++;
        end
      end
    end
    hold_level_before = agc_ctrl[3:2];
  end

  function automatic string hold_name(input int hold_bit);
    return hold_bit == 0 ? "hold_ble" : "hold_zigbee";
  endfunction

  // Lock without an SFD, while nothing is committed
  int zigbee_hold_rise = -1;
  bit zigbee_hold_committed = 1'b0;

  always @(posedge clk) begin
    if (monitor_on && case_active && case_checks_on && agc_ctrl[3]) begin
      if (zigbee_hold_rise < 0) begin
        zigbee_hold_rise = adc_sent;
        zigbee_hold_committed = 1'b0;
      end
      if (agc_ctrl[1:0] != 2'b00) begin
        zigbee_hold_committed = 1'b1;
      end
      if (!zigbee_hold_committed && adc_sent - zigbee_hold_rise > ZIGBEE_HOLD_MAX) begin
        fail($sformatf("hold_zigbee high for %0d ADC samples with nothing committed, limit %0d",
                       adc_sent - zigbee_hold_rise, ZIGBEE_HOLD_MAX));
      end
    end else begin
      zigbee_hold_rise = -1;
    end
  end

  // Frame words: each commit's stream opens at the phase of its first sample
  // (0 unless samples were skipped) and then counts up
  bit frame_check_on = 1'b1;
  int frame_starts_pending = 0;
  int frame_starts = 0;
  int frame_protocol = 0;
  int frame_phase = 0;
  int frame_first_phase = 0;

  always @(posedge clk) begin
    if (monitor_on && case_active && stream_mode) begin
      frame_check_on = 1'b0;
    end
    if (monitor_on && case_active && case_checks_on && frame_check_on) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (agc_ctrl[bit_index] && !frame_commit_before[bit_index]) begin
          frame_starts_pending++;
        end
      end
      if (out_valid && out_data[25:24] != 2'd0) begin
        if (frame_starts_pending > 0 && frame_starts < COMMITS_MAX
            && out_data[31:26] == first_phase_mem[frame_starts][5:0]) begin
          frame_starts_pending--;
          frame_starts++;
          frame_first_phase = int'(out_data[31:26]);
        end else if (int'(out_data[25:24]) != frame_protocol || int'(out_data[31:26]) != (frame_phase + 1) % 64) begin
          fail($sformatf("case %s: frame word %h at phase %0d of protocol %0d follows phase %0d of protocol %0d",
                         case_name, out_data, out_data[31:26], out_data[25:24], frame_phase, frame_protocol));
        end
        frame_protocol = int'(out_data[25:24]);
        frame_phase = int'(out_data[31:26]);
      end
    end
    frame_commit_before = agc_ctrl[1:0];
  end

  // Last word of a frame that passed its check
  // The commit ends once the frame's last sample has been written, and that sample then goes out without
  // waiting for a later one, which a stopped converter never brings. No frame word follows it before the next
  // commit.
  int         last_word_index = 0;
  int         last_word_words = 0;
  int         last_word_commits = 0;
  longint     last_word_fall = -1;
  longint     last_word_cycle = -1;
  bit         last_word_stopped = 1'b0;
  bit         last_word_closed = 1'b0;
  logic [1:0] last_word_commit_before = '0;

  function automatic int last_word_commit(input int n);
    return int'(last_word_mem[n][39:24]);
  endfunction

  function automatic int last_word_word(input int n);
    return int'(last_word_mem[n][23:0]);
  endfunction

  function automatic string last_word_text();
    return $sformatf("case %s: last word %0d of commit %0d (a passed frame)", case_name,
                     last_word_word(last_word_index), last_word_commit(last_word_index));
  endfunction

  function automatic string converter_text();
    if (adc_last_cycle < 0) begin
      return "no ADC sample yet";
    end
    return $sformatf("last ADC sample %0d cycles ago", cycle - adc_last_cycle);
  endfunction

  always @(posedge clk) begin
    if (monitor_on && case_active && case_checks_on) begin
      // Commits count from 0 in the case, as the entries name them. A held hit can commit in the cycle in which
      // the commit before it falls, so the fall is taken first.
      if ((last_word_commit_before & ~agc_ctrl[1:0]) != 2'b00 && last_word_index < last_word_count
          && last_word_commits - 1 == last_word_commit(last_word_index)) begin
        last_word_fall = cycle;
        last_word_stopped = adc_last_cycle < 0 || cycle - adc_last_cycle > SLOT_CYCLES;
      end
      if ((agc_ctrl[1:0] & ~last_word_commit_before) != 2'b00) begin
        last_word_commits++;
        last_word_closed = 1'b0;
      end

      if (out_valid) begin
        if (last_word_closed && out_data[25:24] != 2'd0) begin
          fail($sformatf("case %s: frame word %h after the last word of commit %0d, with no commit since", case_name,
                         out_data, last_word_commits - 1));
        end
        if (last_word_index < last_word_count && last_word_words == last_word_word(last_word_index)) begin
          last_word_cycle = cycle;
          last_word_closed = 1'b1;
        end
      end

      // The word against the commit's fall
      if (last_word_index < last_word_count) begin
        if (last_word_fall >= 0 && last_word_cycle >= 0) begin
          if (last_word_cycle - last_word_fall > LAST_WORD_LATE_CYCLES
              || last_word_fall - last_word_cycle > LAST_WORD_EARLY_CYCLES) begin
            fail($sformatf("%s left %0d cycles after the commit fell, expected %0d to %0d (%s)", last_word_text(),
                           last_word_cycle - last_word_fall, -LAST_WORD_EARLY_CYCLES, LAST_WORD_LATE_CYCLES,
                           converter_text()));
          end
          $display("%s left %0d cycles after the commit fell (%s)", last_word_text(), last_word_cycle - last_word_fall,
                   converter_text());
          last_word_index++;
          last_word_fall = -1;
          last_word_cycle = -1;
        end else if (last_word_fall >= 0 && last_word_stopped && adc_valid) begin
          fail($sformatf("%s still owed when the converter restarted, %0d cycles after the commit fell",
                         last_word_text(), cycle - last_word_fall));
        end else if (last_word_fall >= 0 && cycle - last_word_fall > LAST_WORD_LATE_CYCLES) begin
          fail($sformatf("%s not out %0d cycles after the commit fell (%s)", last_word_text(), cycle - last_word_fall,
                         converter_text()));
        end else if (last_word_cycle >= 0 && cycle - last_word_cycle > LAST_WORD_EARLY_CYCLES) begin
          fail($sformatf("%s left %0d cycles before the commit fell", last_word_text(), cycle - last_word_cycle));
        end
      end
    end
    if (monitor_on && case_active && out_valid) begin
      last_word_words++;
    end
    last_word_commit_before = agc_ctrl[1:0];
  end

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    end
  end

  task automatic extend_watchdog(input longint cycles);
    watchdog_cycles = cycle + cycles;
  endtask

  // Resets
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_shadow();
    core_quiet_since_reset = 1'b1;

    // The synchronizer holds the core in reset through the second edge, so this sample is dropped
    @(negedge clk);
    adc_i = 10'h1FF;
    adc_q = 10'h201;
    adc_valid = 1'b1;
    @(negedge clk);
    adc_valid = 1'b0;
    repeat (SLOT_CYCLES) @(negedge clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    reset_shadow();
    core_quiet_since_reset = 1'b1;
    repeat (4) @(negedge cfg_clk);
    monitor_on = 1'b1;
    cfg_monitor_on = 1'b1;
  endtask

  // ADC feed, one slot every 8 cycles
  int next_write = 0;

  function automatic int write_slot(input int n);
    return int'(write_mem[n][43:24]);
  endfunction

  function automatic int write_mode(input int n);
    return int'(write_mem[n][47:44]);
  endfunction

  task automatic send_slot(input int slot);
    @(negedge clk);
    slot_now = slot;
    if (!adc_mem[slot][20]) begin
      adc_i = adc_mem[slot][9:0];
      adc_q = adc_mem[slot][19:10];
      adc_valid = 1'b1;
      adc_sent++;
      core_quiet_since_reset = 1'b0;
    end
    @(negedge clk);
    adc_valid = 1'b0;
    repeat (SLOT_CYCLES - 2) @(negedge clk);
  endtask

  task automatic send_slots(input int first, input int last);
    for (int slot = first; slot < last; slot++) begin
      // A hold edge during this slot's writes counts in this slot
      slot_now = slot;
      if (next_write < write_count && write_slot(next_write) <= slot) begin
        apply_writes(slot);
      end
      if (next_write < write_count && write_slot(next_write) == slot + 1
          && write_mode(next_write) == WRITE_IN_FLIGHT) begin
        send_slot_ahead_of_write(slot, IN_FLIGHT_QUIET_CYCLES, SLOT_CYCLES);
      end else if (next_write < write_count && write_slot(next_write) == slot + 1
                   && write_mode(next_write) == WRITE_IN_STREAM) begin
        send_slot_ahead_of_write(slot, 0, IN_STREAM_CYCLES);
      end else begin
        send_slot(slot);
      end
    end
  endtask

  // Case sequence
  // Samples wait until the writes due at this slot are acknowledged and read back
  task automatic apply_writes(input int slot);
    int first;
    first = next_write;
    while (next_write < write_count && write_slot(next_write) <= slot) begin
      if (write_mem[next_write][23:16] != ADDR_CTRL) begin
        reg_write(write_mem[next_write][23:16], write_mem[next_write][15:0]);
      end else begin
        // An ON_RISE write disables one chain, chain 1 when it leaves ble_en set
        if (write_mode(next_write) == WRITE_ON_RISE) begin
          wait_hold_rise(write_mem[next_write][0] ? 1 : 0);
        end
        ctrl_write(write_mem[next_write][15:0], request_edge(CFG_PERIOD_NS / 2.0));
      end
      next_write++;
    end
    read_back(first, next_write);
  endtask

  // The sample goes in lead_cycles before the core performs the disable that follows it, after at least
  // quiet_cycles with no sample. An in-flight disable (SLOT_CYCLES after 128 empty cycles) finds the sample
  // still in the chain and the samples ahead of it gone from the branch. An in-stream one finds the branch
  // working on the sample.
  task automatic send_slot_ahead_of_write(input int slot, input int quiet_cycles, input int lead_cycles);
    real edge_ns;
    real sample_ns;
    edge_ns = request_edge((quiet_cycles + lead_cycles) * clk_period_ns);
    sample_ns = clk_rise_after(edge_ns) + (ACCESS_EDGE - 1 - lead_cycles) * clk_period_ns;
    fork
      ctrl_write(write_mem[next_write][15:0], edge_ns);
      begin
        while ($realtime < sample_ns - 2.0 * clk_period_ns) begin
          @(negedge clk);
        end
        send_slot(slot);

        // Hold edges from the write count in its own slot
        slot_now = slot + 1;
      end
    join
    next_write++;
    read_back(next_write - 1, next_write);
  endtask

  // Read back, and after a disable STATUS, whose hold bits must be low for the disabled chain and
  // match agc_ctrl
  task automatic read_back(input int first, input int last);
    logic [15:0] value;
    for (int n = first; n < last; n++) begin
      reg_read(write_mem[n][23:16], value);
    end
    if (batch_disabled != '0) begin
      reg_read(ADDR_STATUS, value);
      if ((value[5:4] & batch_disabled) != '0 || value[5:4] !== agc_ctrl[3:2]) begin
        fail($sformatf("case %s: STATUS %h after chains %b were disabled, agc_ctrl %b", case_name, value,
                       batch_disabled, agc_ctrl));
      end
      $display("case %s: STATUS %h after chains %b were disabled in slot %0d", case_name, value, batch_disabled,
               slot_now);
      batch_disabled = '0;
    end
    stream_mode = shadow[ADDR_CTRL][2];
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    load_case(name);
    extend_watchdog(longint'(adc_count) * SLOT_CYCLES + 4 * DRAIN_CYCLES + 100000);
    core_reset();
    out_index = 0;
    commit_index = 0;
    out_last_cycle = -1;
    adc_sent = 0;
    slot_now = 0;
    hold_edge_index[0] = 0;
    hold_edge_index[1] = 0;
    frame_starts_pending = 0;
    frame_starts = 0;
    frame_check_on = 1'b1;
    case_checks_on = 1'b1;
    last_word_index = 0;
    last_word_words = 0;
    last_word_commits = 0;
    last_word_fall = -1;
    last_word_cycle = -1;
    last_word_closed = 1'b0;
    hold_drops = 0;
    next_write = 0;
    apply_writes(0);
    repeat (64) @(negedge clk);
    case_active = 1'b1;
  endtask

  task automatic finish_case();
    longint waited;
    logic [15:0] value;

    // Drain, then stay quiet
    waited = 0;
    while ((out_index < out_count || commit_index < commit_count) && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (out_index != out_count) begin
      fail($sformatf("case %s: %0d of %0d output words seen", case_name, out_index, out_count));
    end
    if (commit_index != commit_count) begin
      fail($sformatf("case %s: %0d of %0d commits seen", case_name, commit_index, commit_count));
    end
    for (int hold_bit = 0; hold_bit < 2; hold_bit++) begin
      if (hold_edge_index[hold_bit] != hold_edge_count[hold_bit]) begin
        fail($sformatf("case %s: %0d of %0d %s edges seen", case_name, hold_edge_index[hold_bit],
                       hold_edge_count[hold_bit], hold_name(hold_bit)));
      end
    end
    if (frame_check_on && frame_starts_pending != 0) begin
      fail($sformatf("case %s: %0d commits sent no first word", case_name, frame_starts_pending));
    end
    if (last_word_index != last_word_count) begin
      fail($sformatf("case %s: %0d of %0d last words timed against their commit's fall", case_name, last_word_index,
                     last_word_count));
    end

    // Counters and status agree with the pins
    reg_read(ADDR_COMMITS, value);
    if (value !== {8'(zigbee_commits_expected), 8'(ble_commits_expected)}) begin
      fail($sformatf("case %s: COMMITS expected %h, seen %h", case_name,
                     {8'(zigbee_commits_expected), 8'(ble_commits_expected)}, value));
    end
    // The last commit's skip is the phase of its first word
    if (frame_check_on && commit_count > 0) begin
      reg_read(ADDR_FRAME_SKIP, value);
      if (value[15:8] !== 8'h00 || int'(value[5:0]) != frame_first_phase) begin
        fail($sformatf("case %s: FRAME_SKIP %h, but the last commit's first word has phase %0d", case_name, value,
                       frame_first_phase));
      end
    end
    for (int n = 0; n < final_count; n++) begin
      cfg_access(1'b0, final_mem[n][23:16], 16'h0000, value);
      if (value !== final_mem[n][15:0]) begin
        fail($sformatf("case %s: register %h expected %h at the end, seen %h", case_name, final_mem[n][23:16],
                       final_mem[n][15:0], value));
      end
    end
    reg_read(ADDR_STATUS, value);
    if (value[0] !== (agc_ctrl[0] || agc_ctrl[1]) || (value[0] && value[1] !== agc_ctrl[1])
        || value[4] !== agc_ctrl[2] || value[5] !== agc_ctrl[3]) begin
      fail($sformatf("case %s: STATUS %h does not match agc_ctrl %b", case_name, value, agc_ctrl));
    end
    case_active = 1'b0;
    $display("case %s: %0d output words and %0d commits match", case_name, out_count, commit_count);
    $display("case %s: hold edges at most %0d slots after the model", case_name, hold_edge_late_max);
    if (hold_drops > 0) begin
      $display("case %s: %0d hold lines dropped by CTRL writes", case_name, hold_drops);
    end
  endtask

  task automatic run_case(input string name);
    begin_case(name);
    send_slots(0, adc_count);
    finish_case();
  endtask

  function automatic int count_cases(input string list);
    int count;
    count = 1;
    for (int n = 0; n < list.len(); n++) begin
      if (list.getc(n) == ",") begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string nth_case(input string list, input int index);
    int first;
    int found;
    first = 0;
    found = 0;
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list.getc(n) == ",") begin
        if (found == index) begin
          return list.substr(first, n - 1);
        end
        found++;
        first = n + 1;
      end
    end
    return "";
  endfunction

  task automatic run_cases();
    if (case_list == "") begin
      fail({"test ", test_name, " needs +case=NAME"});
    end
    for (int index = 0; index < count_cases(case_list); index++) begin
      run_case(nth_case(case_list, index));
    end
  endtask

  // Test: workload
  task automatic test_workload();
    real from_ns;
    from_ns = $realtime;
    run_cases();
    if (out_live_intervals == 0) begin
      fail("the workload gave no live output interval to measure");
    end
    $display("largest live output interval ends at word %0d of case %s", out_interval_word, case_name);
    $display("FIGURE power_from_ns %.1f", from_ns);
    $display("FIGURE power_to_ns %.1f", $realtime);
    $display("FIGURE adc_interval_cycles %0d", adc_interval_min);
    $display("FIGURE output_interval_cycles %0d", out_interval_max);
  endtask

  // Test: one listener
  task automatic test_one_listener();
    real from_ns;
    from_ns = $realtime;
    run_cases();
    $display("FIGURE power_from_ns %.1f", from_ns);
    $display("FIGURE power_to_ns %.1f", $realtime);
  endtask

  // Test: idle
  task automatic test_idle();
    logic [31:0] data_before;
    real from_ns;
    reg_write(ADDR_CTRL, 16'h0003);
    reg_check(ADDR_CTRL);
    repeat (64) @(negedge clk);
    from_ns = $realtime;
    data_before = out_data;
    extend_watchdog(IDLE_CYCLES + 100000);
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      @(negedge clk);
      if (out_valid || agc_ctrl != '0 || out_data !== data_before || cfg_ack) begin
        fail($sformatf("idle outputs moved: out_valid %b, agc_ctrl %b, out_data %h then %h, cfg_ack %b",
                       out_valid, agc_ctrl, data_before, out_data, cfg_ack));
      end
    end
    $display("FIGURE power_from_ns %.1f", from_ns);
    $display("FIGURE power_to_ns %.1f", $realtime);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMITS);
    reg_check(ADDR_FAILS);
  endtask

  // Test: registers
  function automatic logic [15:0] pattern(input logic [7:0] address);
    return (16'h1357 * 16'(address)) ^ 16'hC3A5;
  endfunction

  task automatic test_registers();
    logic [15:0] values [0:3];
    values[0] = 16'hFFFF;
    values[1] = 16'h0000;
    values[2] = 16'hA5A5;
    values[3] = 16'h5A5A;
    extend_watchdog(2000000);

    // Reset values everywhere
    check_all_registers();

    // Write and read back, field by field
    for (int address = 0; address <= ADDR_LAST; address++) begin
      for (int n = 0; n < 4; n++) begin
        reg_write(address[7:0], values[n]);
        reg_check(address[7:0]);
      end
    end

    // RELEASE with nothing committed does nothing
    reg_write(ADDR_RELEASE, 16'h0001);
    reg_check(ADDR_RELEASE);
    reg_check(ADDR_STATUS);

    // Distinct values, then every address, to catch aliasing
    for (int address = 0; address <= ADDR_LAST; address++) begin
      reg_write(address[7:0], pattern(address[7:0]));
    end
    check_all_registers();

    // Unused addresses take no write
    for (int address = ADDR_LAST + 1; address < 256; address++) begin
      reg_write(address[7:0], 16'hFFFF);
      reg_check(address[7:0]);
    end
    check_all_registers();

    // A core reset alone restores every reset value. The last access before
    // it is a write, which must not be performed again after the reset.
    reg_write(ADDR_BLE_AA_LO, 16'h1234);
    core_reset();
    check_all_registers();
  endtask

  // Test: resets
  task automatic raise_request(input logic write, input logic [7:0] address, input logic [15:0] data);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
  endtask

  task automatic end_request(input string what);
    wait_ack(1'b1, what);
    cfg_req = 1'b0;
    wait_ack(1'b0, what);
  endtask

  task automatic check_one_of(input logic [7:0] address, input logic [15:0] first, input logic [15:0] second);
    logic [15:0] value;
    cfg_access(1'b0, address, 16'h0000, value);
    if (value !== first && value !== second) begin
      fail($sformatf("read of %h: expected %h or %h, seen %h", address, first, second, value));
    end
    shadow[address] = value;
  endtask

  task automatic no_ack_for(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge cfg_clk);
      if (cfg_ack) begin
        fail({"cfg_ack rose ", what});
      end
    end
  endtask

  // Core reset with the port busy and samples arriving
  task automatic core_reset_in_traffic();
    int slot;
    logic [15:0] value;

    // Into the first stream, or three quarters of the case
    slot = 0;
    while (slot < adc_count * 3 / 4 && !(slot >= adc_count / 4 && out_index >= 8)) begin
      send_slot(slot);
      slot++;
    end
    $display("core reset at slot %0d of %0d, after %0d output words", slot, adc_count, out_index);

    // Access in flight, then the reset, while samples keep coming
    fork
      begin
        for (int n = 0; n < 32 && slot < adc_count; n++) begin
          send_slot(slot);
          slot++;
        end
      end
      begin
        raise_request(1'b1, ADDR_NCO0_LO, 16'h1111);
        @(negedge cfg_clk);
        #(CFG_PERIOD_NS * 0.13);
        ack_in_core_reset = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        outputs_held_low = 1'b1;
        repeat (RESET_CYCLES + 4) @(negedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b1;
        case_active = 1'b0;
        reset_shadow();
        @(negedge clk);
        outputs_held_low = 1'b0;
        end_request("write in flight at a core reset");
      end
    join
    repeat (QUIET_CYCLES) @(negedge clk);

    // Nothing committed, registers back at reset
    if (agc_ctrl != '0) begin
      fail($sformatf("agc_ctrl %b after a core reset", agc_ctrl));
    end
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS %h after a core reset shows a commit", value));
    end
    reg_read(ADDR_COMMITS, value);
    if (value !== 16'h0000) begin
      fail($sformatf("COMMITS %h after a core reset", value));
    end
    reg_read(ADDR_FAILS, value);
    if (value !== 16'h0000) begin
      fail($sformatf("FAILS %h after a core reset", value));
    end
    // An access acknowledged inside the reset was performed before it, and never again
    if (ack_in_core_reset) begin
      $display("the write in flight was acknowledged inside the core reset");
      reg_check(ADDR_NCO0_LO);
    end else begin
      check_one_of(ADDR_NCO0_LO, 16'h1111, reg_reset[ADDR_NCO0_LO]);
    end
    for (int address = 0; address <= ADDR_LAST; address++) begin
      if (address != ADDR_NCO0_LO) begin
        reg_check(address[7:0]);
      end
    end
  endtask

  // An access raised during a core reset waits for its end
  task automatic access_during_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_shadow();
    core_quiet_since_reset = 1'b1;
    repeat (2) @(negedge cfg_clk);
    raise_request(1'b1, ADDR_NCO1_LO, 16'h2222);
    no_ack_for(10, "during a core reset");
    #(period_ns * 0.21);
    rst_n = 1'b1;
    end_request("write raised during a core reset");
    shadow[ADDR_NCO1_LO] = 16'h2222;
    reg_check(ADDR_NCO1_LO);
    reg_check(ADDR_ID);
  endtask

  // An access in the first cfg_clk cycle after a core reset ends
  task automatic access_after_core_reset(input int offset);
    real lead_ns;
    @(negedge clk);
    rst_n = 1'b0;
    reset_shadow();
    repeat (RESET_CYCLES + 2) @(negedge cfg_clk);

    // Release offset core cycles ahead of the cfg_clk edge that takes the request
    @(posedge cfg_clk);
    lead_ns = CFG_PERIOD_NS - offset * period_ns - 0.05;
    if (lead_ns < 0.05) begin
      lead_ns = 0.05;
    end
    fork
      begin
        #(lead_ns);
        rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_we = 1'b1;
        cfg_addr = ADDR_NCO0_LO;
        cfg_wdata = 16'h3330 + 16'(offset);
        cfg_req = 1'b1;
      end
    join
    end_request("write in the first cycle after a core reset");
    shadow[ADDR_NCO0_LO] = 16'h3330 + 16'(offset);
    reg_check(ADDR_NCO0_LO);
    reg_check(ADDR_ID);
  endtask

  // Register port resets while the core streams a case
  task automatic cfg_resets_in_traffic();
    logic [15:0] value;
    fork
      send_slots(0, adc_count);
      begin
        repeat (adc_count / 4 * SLOT_CYCLES) @(negedge clk);

        // Acknowledged write, then a reset: the write stands and its acknowledge is discarded
        raise_request(1'b1, ADDR_NCO0_LO, 16'h4444);
        wait_ack(1'b1, "write before a cfg reset");
        #(CFG_PERIOD_NS * 0.11);
        cfg_rst_n = 1'b0;
        repeat (3) @(negedge cfg_clk);
        cfg_req = 1'b0;
        repeat (RESET_CYCLES - 3) @(negedge cfg_clk);
        cfg_we = 1'b0;
        cfg_addr = ADDR_NCO0_LO;
        cfg_wdata = 16'h0000;
        #(CFG_PERIOD_NS * 0.15);
        cfg_rst_n = 1'b1;
        #(CFG_PERIOD_NS * 0.10);
        cfg_req = 1'b1;
        wait_ack(1'b1, "read in the first cycle after a cfg reset");
        value = cfg_rdata;
        cfg_req = 1'b0;
        wait_ack(1'b0, "read in the first cycle after a cfg reset");
        if (value !== 16'h4444) begin
          fail($sformatf("read after a cfg reset: expected 4444, seen %h", value));
        end
        shadow[ADDR_NCO0_LO] = 16'h4444;

        // Request held through a reset starts again at its release
        repeat (adc_count / 4 * SLOT_CYCLES) @(negedge clk);
        raise_request(1'b1, ADDR_NCO1_LO, 16'h5555);
        @(negedge cfg_clk);
        #(CFG_PERIOD_NS * 0.29);
        cfg_rst_n = 1'b0;
        no_ack_for(RESET_CYCLES, "during a cfg reset");
        #(CFG_PERIOD_NS * 0.41);
        cfg_rst_n = 1'b1;
        end_request("request held through a cfg reset");
        shadow[ADDR_NCO1_LO] = 16'h5555;
        reg_check(ADDR_NCO1_LO);

        // Request raised and dropped inside a reset is ignored
        @(negedge cfg_clk);
        #(CFG_PERIOD_NS * 0.07);
        cfg_rst_n = 1'b0;
        repeat (2) @(negedge cfg_clk);
        raise_request(1'b1, ADDR_NCO0_LO, 16'h6666);
        repeat (3) @(negedge cfg_clk);
        cfg_req = 1'b0;
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        no_ack_for(16, "after a request dropped inside a cfg reset");
        reg_check(ADDR_NCO0_LO);
        reg_check(ADDR_NCO1_LO);
      end
    join
  endtask

  task automatic test_resets();
    if (case_list == "") begin
      fail("test resets needs +case=NAME");
    end
    load_case(nth_case(case_list, 0));
    if (write_count > 0 && write_slot(write_count - 1) > 0) begin
      fail("test resets needs a case without timed register writes");
    end

    // Core reset alone
    begin_case(nth_case(case_list, 0));
    core_reset_in_traffic();
    access_during_core_reset();
    for (int offset = 0; offset < 4; offset++) begin
      access_after_core_reset(offset);
    end
    reset_across_acknowledge();
    check_all_registers();

    // Register port reset alone, with the case compared in full
    begin_case(nth_case(case_list, 0));
    cfg_resets_in_traffic();
    finish_case();
  endtask

  // Core reset across the acknowledge crossing
  localparam real CORE_RESET_NS = 1000.0;
  localparam real RESET_STEP_NS = 1.0;
  localparam real RESET_FIRST_NS = 10.0;
  localparam int RESET_STEPS = 90;
  localparam logic [15:0] HELD_VALUE = 16'h1234;

  // rst_n falls a given time after cfg_req rises for a read
  task automatic read_across_reset(input real delay_ns, output logic [15:0] value);
    fork
      cfg_access(1'b0, ADDR_BLE_AA_LO, 16'h0000, value);
      begin
        @(posedge cfg_req);
        #(delay_ns);
        ack_in_core_reset = 1'b0;
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
    join
  endtask

  // The sweep moves the reset from before the core takes the read to after
  // cfg_ack has risen, so it must see both outcomes
  task automatic reset_across_acknowledge();
    logic [15:0] value;
    int held_count;
    int reset_count;
    int inside_count;
    held_count = 0;
    reset_count = 0;
    inside_count = 0;
    extend_watchdog(longint'(RESET_STEPS * 2 * (CORE_RESET_NS + 2000.0) / period_ns) + 100000);

    for (int step = 0; step < RESET_STEPS; step++) begin
      reg_write(ADDR_BLE_AA_LO, HELD_VALUE);
      read_across_reset(RESET_FIRST_NS + step * RESET_STEP_NS, value);
      if (value !== HELD_VALUE && value !== reg_reset[ADDR_BLE_AA_LO]) begin
        fail($sformatf("read with rst_n falling %.1f ns after cfg_req: %h, never held (%h or %h)",
                       RESET_FIRST_NS + step * RESET_STEP_NS, value, HELD_VALUE, reg_reset[ADDR_BLE_AA_LO]));
      end

      // An acknowledge inside the reset answers an access performed before it
      if (ack_in_core_reset) begin
        inside_count++;
        if (value !== HELD_VALUE) begin
          fail($sformatf("read acknowledged inside a core reset returns %h, expected %h", value, HELD_VALUE));
        end
      end
      if (value === HELD_VALUE) begin
        held_count++;
      end else begin
        reset_count++;
      end
      reset_shadow();
      core_quiet_since_reset = 1'b1;
      reg_check(ADDR_BLE_AA_LO);
    end
    $display("reads across a core reset: %0d held value, %0d reset value, %0d acknowledged inside the reset",
             held_count, reset_count, inside_count);
    if (held_count == 0 || reset_count == 0 || inside_count == 0) begin
      fail("the reset sweep missed the acknowledge crossing");
    end

    // Read raised while the core is in reset waits for its end
    reg_write(ADDR_BLE_AA_LO, HELD_VALUE);
    @(negedge clk);
    rst_n = 1'b0;
    reset_shadow();
    repeat (2) @(negedge cfg_clk);
    raise_request(1'b0, ADDR_BLE_AA_LO, 16'h0000);
    no_ack_for(10, "for a read raised during a core reset");
    #(CORE_RESET_NS / 2.0);
    rst_n = 1'b1;
    wait_ack(1'b1, "read raised during a core reset");
    value = cfg_rdata;
    cfg_req = 1'b0;
    wait_ack(1'b0, "read raised during a core reset");
    if (value !== reg_reset[ADDR_BLE_AA_LO]) begin
      fail($sformatf("read raised during a core reset: expected %h, seen %h", reg_reset[ADDR_BLE_AA_LO], value));
    end
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    $display("test %s, case %s, clk period %.4f ns", test_name, case_list, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "one_listener": test_one_listener();
      "frames", "replay": run_cases();
      "hold_ble": begin
        hold_check_on = 1'b1;
        run_cases();
        if (hold_frames == 0 || hold_timeouts == 0) begin
          fail($sformatf("hold_ble seen before %0d commits and %0d lone preamble timeouts, expected at least one each",
                         hold_frames, hold_timeouts));
        end
        for (int chain = 0; chain < 2; chain++) begin
          $display("%s dropped by CTRL writes: %0d idle at edge %0d, busy %0d at edge %0d and %0d at edge %0d",
                   hold_name(chain), idle_drops[chain], HOLD_DROP_EDGE, busy_drops[chain][HOLD_DROP_EDGE_BUSY],
                   HOLD_DROP_EDGE_BUSY, busy_drops[chain][HOLD_DROP_EDGE], HOLD_DROP_EDGE);
          if (idle_drops[chain] == 0) begin
            fail($sformatf("no CTRL write dropped %s with no ADC sample in the %0d cycles before it", hold_name(chain),
                           IDLE_WINDOW_CYCLES));
          end
        end
      end
      "registers": test_registers();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (16) @(negedge clk);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
