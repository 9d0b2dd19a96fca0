// Sync and preamble correlator on the discriminator bits. The 160-bit window is compared with the
// template of the preamble and the access address at 4 samples per symbol, and the matches are
// counted in three stages: groups of 8, four sums of five groups, and the total against the sync
// threshold. The newest 32 bits are also compared with the preamble alone against its own threshold.
module lf_ble_correlator (
  input  logic        clk,
  input  logic        rst_local,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] ble_aa,
  input  logic [7:0]  ble_sync_thr,
  input  logic [7:0]  ble_pre_thr,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic        match_valid,
  input  logic        partial_valid,
  input  logic        total_valid,
  output logic        newest_bit,
  output logic        sync_meet,
  output logic        preamble_meet
);

  logic         sample_clk;
  logic         window_clk;
  logic         group_clk;
  logic         partial_clk;
  logic         total_clk;

  logic [31:0]  access_address;
  logic [7:0]   preamble;
  logic [7:0]   sync_threshold;
  logic [7:0]   preamble_threshold;

  logic [159:0] window;
  logic [39:0]  symbols;
  logic [159:0] template_bits;
  logic [191:0] match;
  logic [191:0] match_isolated;

  logic [5:0]   match_enable;

  logic [3:0]   group_count [24];
  logic [5:0]   quarter_sum [4];
  logic [5:0]   preamble_score;
  logic [6:0]   sync_half [2];
  logic [7:0]   sync_score;

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [1:0] pairs [4];
    logic [2:0] quads [2];
    for (int i = 0; i < 4; i++)
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    for (int i = 0; i < 2; i++)
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  function automatic logic [5:0] sum5(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c,
                                      input logic [3:0] d, input logic [3:0] e);
    logic [4:0] first;
    logic [4:0] second;
    logic [5:0] both;
    first = {1'b0, a} + {1'b0, b};
    second = {1'b0, c} + {1'b0, d};
    both = {1'b0, first} + {1'b0, second};
    return both + {2'b0, e};
  endfunction

  function automatic logic [5:0] sum4(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c,
                                      input logic [3:0] d);
    logic [4:0] first;
    logic [4:0] second;
    first = {1'b0, a} + {1'b0, b};
    second = {1'b0, c} + {1'b0, d};
    return {1'b0, first} + {1'b0, second};
  endfunction

  // template and thresholds, taken with each sample
  lf_clock_gate sample_gate (
    .clk     (clk),
    .enable  (sample_valid | rst_local),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    access_address <= ble_aa;
    sync_threshold <= ble_sync_thr;
    preamble_threshold <= ble_pre_thr;
  end

  // The preamble symbols all follow the first access address bit. Each has its own register, which
  // synthesis must keep, so that no one bit drives all 64 preamble matches.
  for (genvar u = 0; u < 8; u++) begin : preamble_symbol
    (* keep *) logic value;
    always_ff @(posedge sample_clk)
      value <= ble_aa[0] ^ u[0];
    assign preamble[u] = value;
  end

  // window, oldest bit at 0
  lf_clock_gate window_gate (
    .clk     (clk),
    .enable  (bit_valid | rst_local),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk)
    window <= {bit_value, window[159:1]};

  assign newest_bit = window[159];

  // template: alternating preamble ending opposite to the first access address bit
  assign symbols = {access_address, preamble};

  always_comb begin
    for (int t = 0; t < 160; t++)
      template_bits[t] = symbols[t / 4];
  end

  // matches: 160 for the sync score, then the newest 32 against the preamble
  assign match = {window[159:128] ~^ template_bits[31:0], window ~^ template_bits};

  // Each 32 matches have their own copy of the stage valid to keep the enable fanout small.
  // Synthesis must keep these equal registers apart.
  for (genvar g = 0; g < 6; g++) begin : isolate_match
    (* keep *) logic enable;
    always_ff @(posedge clk) begin
      if (rst_local)
        enable <= 1'b0;
      else
        enable <= bit_valid;
    end
    assign match_enable[g] = enable;
    lf_isolate #(.WIDTH(32)) isolate (.enable(match_enable[g]), .d(match[32 * g +: 32]), .q(match_isolated[32 * g +: 32]));
  end

  // group counts, 20 for the sync score and 4 for the preamble
  lf_clock_gate group_gate (
    .clk     (clk),
    .enable  (match_valid | rst_local),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 24; g++)
      group_count[g] <= count8(match_isolated[8 * g +: 8]);
  end

  // quarter sums and preamble score
  lf_clock_gate partial_gate (
    .clk     (clk),
    .enable  (partial_valid | rst_local),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  assign preamble_score = sum4(group_count[20], group_count[21], group_count[22], group_count[23]);

  always_ff @(posedge partial_clk) begin
    for (int q = 0; q < 4; q++)
      quarter_sum[q] <= sum5(group_count[5 * q], group_count[5 * q + 1], group_count[5 * q + 2], group_count[5 * q + 3], group_count[5 * q + 4]);
    preamble_meet <= {2'b0, preamble_score} >= preamble_threshold;
  end

  // total score
  lf_clock_gate total_gate (
    .clk     (clk),
    .enable  (total_valid | rst_local),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  assign sync_half[0] = {1'b0, quarter_sum[0]} + {1'b0, quarter_sum[1]};
  assign sync_half[1] = {1'b0, quarter_sum[2]} + {1'b0, quarter_sum[3]};
  assign sync_score = {1'b0, sync_half[0]} + {1'b0, sync_half[1]};

  always_ff @(posedge total_clk)
    sync_meet <= sync_score >= sync_threshold;

endmodule
