// BLE 1M detector on chain 0's samples at 4 samples per symbol. Each sample passes the FM
// discriminator, and its sign bit enters a 160-bit window that is scored against the preamble and
// access address, while the newest 32 bits are scored against the preamble alone to drive hold. The
// first sample whose score meets the sync threshold is the hit, which restarts the window and starts
// the header check. The hit flop rises 7 cycles after the hit sample's smp_valid.
module lf_ble_branch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [15:0] smp_seq,
  input  logic        smp_restart,
  input  logic [31:0] ble_aa,
  input  logic [7:0]  ble_sync_thr,
  input  logic [7:0]  ble_pre_thr,
  input  logic [5:0]  ble_chan,
  input  logic [7:0]  ble_maxlen,
  input  logic [15:0] ble_typemask,
  output logic        hit,
  output logic [15:0] hit_seq,
  output logic        hold,
  output logic        check_done,
  output logic        check_pass,
  output logic [7:0]  check_len,
  output logic [15:0] header,
  output logic        busy_next
);

  localparam int WINDOW = 160;
  localparam int PREAMBLE = 32;
  localparam int HOLD_SAMPLES = 128;

  logic        rst_local;
  logic [6:1]  stage_valid;

  logic        sample_clk;
  logic        decision_clk;
  logic        hit_clk;

  logic        first_sample;
  logic        restart_now;
  logic        sample_restart;
  logic [15:0] sample_seq;

  logic        frequency_bit;
  logic        newest_bit;
  logic        sync_meet;
  logic        preamble_meet;

  logic [7:0]  fill;
  logic [7:0]  fill_now;
  logic [6:0]  hold_age;
  logic        hold_now;
  logic        hold_drop;
  logic        window_full;
  logic        preamble_full;
  logic        sync_hit;
  logic        preamble_seen;

  always_ff @(posedge clk)
    rst_local <= rst;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst_local)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], smp_valid};
  end

  // A disabled chain takes no samples, so its hold is dropped on a clock edge
  // of its own, which the wake-up asks for.
  assign hold_drop = hold & ~enable;

  assign busy_next = smp_valid | (|stage_valid) | hold_drop;

  // sample registers
  // Samples arrive at least 8 cycles apart, so the decision stage still reads its own sample's
  // sequence number and restart flag here.
  lf_clock_gate sample_gate (
    .clk     (clk),
    .enable  (smp_valid | rst_local),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  assign restart_now = smp_restart | first_sample;

  // The first sample after a reset is taken as a restart.
  always_ff @(posedge sample_clk) begin
    first_sample <= rst_local;
    sample_restart <= restart_now;
    sample_seq <= smp_seq;
  end

  // discriminator, stages 1 and 2
  lf_ble_discriminator discriminator (
    .clk            (clk),
    .rst_local      (rst_local),
    .scan_en        (scan_en),
    .sample_valid   (smp_valid),
    .sample_restart (restart_now),
    .sample_i       (smp_i),
    .sample_q       (smp_q),
    .operand_valid  (stage_valid[1]),
    .frequency_bit  (frequency_bit)
  );

  // correlator, stages 3 to 5
  lf_ble_correlator correlator (
    .clk                (clk),
    .rst_local          (rst_local),
    .scan_en            (scan_en),
    .sample_valid       (smp_valid),
    .ble_aa             (ble_aa),
    .ble_sync_thr       (ble_sync_thr),
    .ble_pre_thr        (ble_pre_thr),
    .bit_valid          (stage_valid[2]),
    .bit_value          (frequency_bit),
    .match_valid        (stage_valid[3]),
    .partial_valid      (stage_valid[4]),
    .total_valid        (stage_valid[5]),
    .newest_bit         (newest_bit),
    .sync_meet          (sync_meet),
    .preamble_meet      (preamble_meet)
  );

  // decision stage
  assign fill_now = sample_restart ? '0 : fill;
  assign hold_now = hold & ~sample_restart;
  assign window_full = fill_now >= 8'(WINDOW - 1);
  assign preamble_full = fill_now >= 8'(PREAMBLE - 1);
  assign sync_hit = stage_valid[6] & window_full & sync_meet;
  assign preamble_seen = stage_valid[6] & preamble_full & preamble_meet;

  lf_clock_gate decision_gate (
    .clk     (clk),
    .enable  (stage_valid[6] | rst_local | hold_drop),
    .test_en (scan_en),
    .gclk    (decision_clk)
  );

  // A hit empties the window and the preamble detector, and takes hold down.
  // While the chain is disabled hold stays low, for samples still in the
  // pipeline too. The window counts samples only, not the edge that drops
  // hold; hold_age may count that edge, since hold rises again only with a
  // preamble, which clears it.
  always_ff @(posedge decision_clk) begin
    if (rst_local) begin
      fill <= '0;
      hold <= 1'b0;
    end else begin
      if (stage_valid[6]) begin
        if (sync_hit)
          fill <= '0;
        else if (fill_now == 8'(WINDOW))
          fill <= fill_now;
        else
          fill <= fill_now + 8'd1;
      end
      hold <= enable & ~sync_hit & (preamble_seen | (hold_now & (hold_age != 7'(HOLD_SAMPLES - 1))));
    end
    hold_age <= preamble_seen ? '0 : hold_age + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_local)
      hit <= 1'b0;
    else
      hit <= sync_hit;
  end

  lf_clock_gate hit_gate (
    .clk     (clk),
    .enable  (sync_hit | rst_local),
    .test_en (scan_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk)
    hit_seq <= sample_seq;

  // header, read at the decision stage
  lf_ble_header header_check (
    .clk            (clk),
    .rst_local      (rst_local),
    .scan_en        (scan_en),
    .sample_valid   (stage_valid[6]),
    .sample_restart (sample_restart),
    .sample_bit     (newest_bit),
    .sync_hit       (sync_hit),
    .ble_chan       (ble_chan),
    .ble_maxlen     (ble_maxlen),
    .ble_typemask   (ble_typemask),
    .check_done     (check_done),
    .check_pass     (check_pass),
    .check_len      (check_len),
    .header         (header)
  );

endmodule
