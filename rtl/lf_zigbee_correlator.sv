// Noncoherent correlator of the 802.15.4 delay line against symbol zero. The
// window is summed against the template in eight segments of 8 samples, and
// each segment's magnitude is taken before the segments are added, so a
// carrier offset only turns the phase from one segment to the next. While a
// symbol is despread the conjugate score (odd chips inverted) is formed too.
// Six register stages follow the window: pair sums, segment sums, absolute
// values, magnitudes, half sums and the two scores.
module lf_zigbee_correlator (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            flush,
  input  logic            start,
  input  logic            start_despread,
  input  logic            window_enable,
  input  logic [63:0][7:0] window,
  output logic            score_valid_next,
  output logic            score_despread_next,
  output logic            score_valid,
  output logic            score_despread,
  output logic [10:0]     direct_score,
  output logic [10:0]     conjugate_score,
  output logic            busy_next
);

  // Symbol zero, c[0] in bit 31
  localparam logic [31:0] SYMBOL_ZERO = 32'b1101_1001_1100_0011_0101_0010_0010_1110;

  function automatic logic [63:0] in_phase_template();
    logic [63:0] bits;
    for (int t = 0; t < 64; t++) begin
      bits[t] = SYMBOL_ZERO[31 - 2 * (t / 4)];
    end
    return bits;
  endfunction

  function automatic logic [63:0] quadrature_template();
    logic [63:0] bits;
    for (int t = 0; t < 64; t++) begin
      bits[t] = SYMBOL_ZERO[31 - (2 * (((t + 62) % 64) / 4) + 1)];
    end
    return bits;
  endfunction

  function automatic int negative_chips(input logic [63:0] bits, input int segment);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++) begin
      count += bits[8 * segment + k] ? 0 : 1;
    end
    return count;
  endfunction

  localparam logic [63:0] TEMPLATE_I = in_phase_template();
  localparam logic [63:0] TEMPLATE_Q = quadrature_template();

  function automatic logic [13:0] full_add(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Four rows and a constant go down to two through three levels of full
  // adders, then one carry-propagate add
  function automatic logic [6:0] sum_of_four(input logic [3:0][4:0] term, input logic [6:0] constant);
    logic [6:0] row [4];
    logic [6:0] sum [3];
    logic [6:0] carry [3];
    for (int k = 0; k < 4; k++) begin
      row[k] = {2'b00, term[k]};
    end
    {carry[0], sum[0]} = full_add(row[0], row[1], row[2]);
    {carry[1], sum[1]} = full_add(sum[0], carry[0] << 1, row[3]);
    {carry[2], sum[2]} = full_add(sum[1], carry[1] << 1, constant);
    return sum[2] + (carry[2] << 1);
  endfunction

  // A pair under a -1 chip enters as ~P = 31 - P, so each such pair needs
  // a correction of -1 to give 30 - P
  function automatic logic [6:0] pair_correction(input logic [63:0] bits, input int segment);
    logic [6:0] count;
    count = 7'd0;
    for (int k = 0; k < 4; k++) begin
      count += bits[8 * segment + 2 * k] ? 7'd0 : 7'd1;
    end
    return -count;
  endfunction

  // Operands lie in -128 .. 128, so 9 bits hold them
  function automatic logic [7:0] absolute(input logic [8:0] value);
    logic [7:0] negated;
    negated = -value[7:0];
    return value[8] ? negated : value[7:0];
  endfunction

  // max + min/2, with both sums formed ahead of the compare
  function automatic logic [7:0] magnitude(input logic [7:0] re, input logic [7:0] im);
    logic [7:0] re_first;
    logic [7:0] im_first;
    re_first = re + {1'b0, im[7:1]};
    im_first = im + {1'b0, re[7:1]};
    return (re >= im) ? re_first : im_first;
  endfunction

  // Stage valids
  logic window_valid;
  logic window_despread;
  logic pairs_valid;
  logic pairs_despread;
  logic sums_valid;
  logic sums_despread;
  logic absolute_valid;
  logic absolute_despread;
  logic magnitude_valid;
  logic magnitude_despread;
  logic half_valid;
  logic half_despread;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      window_valid       <= 1'b0;
      window_despread    <= 1'b0;
      pairs_valid        <= 1'b0;
      pairs_despread     <= 1'b0;
      sums_valid         <= 1'b0;
      sums_despread      <= 1'b0;
      absolute_valid     <= 1'b0;
      absolute_despread  <= 1'b0;
      magnitude_valid    <= 1'b0;
      magnitude_despread <= 1'b0;
      half_valid         <= 1'b0;
      half_despread      <= 1'b0;
      score_valid        <= 1'b0;
      score_despread     <= 1'b0;
    end else begin
      window_valid       <= start;
      window_despread    <= start & start_despread;
      pairs_valid        <= window_valid;
      pairs_despread     <= window_despread;
      sums_valid         <= pairs_valid;
      sums_despread      <= pairs_despread;
      absolute_valid     <= sums_valid;
      absolute_despread  <= sums_despread;
      magnitude_valid    <= absolute_valid;
      magnitude_despread <= absolute_despread;
      half_valid         <= magnitude_valid;
      half_despread      <= magnitude_despread;
      score_valid        <= half_valid;
      score_despread     <= half_despread;
    end
  end

  assign score_valid_next    = half_valid & ~flush;
  assign score_despread_next = half_despread & ~flush;

  assign busy_next = ~flush & (start | window_valid | pairs_valid | sums_valid | absolute_valid
                               | magnitude_valid | half_valid);

  // Pair sums
  logic pairs_clk;

  lf_clock_gate pairs_gate (
    .clk     (clk),
    .enable  (window_valid | rst),
    .test_en (scan_en),
    .gclk    (pairs_clk)
  );

  logic [7:0][3:0][4:0] pair_i;
  logic [7:0][3:0][4:0] pair_q;

  for (genvar g = 0; g < 8; g++) begin : segment
    logic [7:0][7:0] samples;

    // The line changes only on a shift or a rotation, and once it is full
    // every change is evaluated. So the isolation follows the fill state, as
    // zeroing the tree between evaluations would double its toggles.
    lf_isolate #(.WIDTH(64)) window_isolate (
      .enable (window_enable),
      .d      (window[8 * g +: 8]),
      .q      (samples)
    );

    // Each rail is summed in offset binary (z + 8), so that a pair is 0 .. 30
    for (genvar k = 0; k < 4; k++) begin : pair
      always_ff @(posedge pairs_clk) begin
        pair_i[g][k] <= {1'b0, ~samples[2 * k][3], samples[2 * k][2:0]}
                        + {1'b0, ~samples[2 * k + 1][3], samples[2 * k + 1][2:0]};
        pair_q[g][k] <= {1'b0, ~samples[2 * k][7], samples[2 * k][6:4]}
                        + {1'b0, ~samples[2 * k + 1][7], samples[2 * k + 1][6:4]};
      end
    end
  end

  // Segment sums
  logic sums_clk;

  lf_clock_gate sums_gate (
    .clk     (clk),
    .enable  (pairs_valid | rst),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  logic [7:0][6:0] sum_a;
  logic [7:0][6:0] sum_b;
  logic [7:0][6:0] sum_c;
  logic [7:0][6:0] sum_d;

  // The template is constant over each pair, and a -1 chip turns the pair
  // into 30 - P. A segment sum is then A' = A + 64 - n, where n counts the
  // -1 chips of the segment, and it lies in 0 .. 120.
  for (genvar g = 0; g < 8; g++) begin : segment_sum
    localparam logic [6:0] CORRECTION_I = pair_correction(TEMPLATE_I, g);
    localparam logic [6:0] CORRECTION_Q = pair_correction(TEMPLATE_Q, g);

    logic [3:0][4:0] term_a;
    logic [3:0][4:0] term_b;
    logic [3:0][4:0] term_c;
    logic [3:0][4:0] term_d;

    for (genvar k = 0; k < 4; k++) begin : term
      assign term_a[k] = TEMPLATE_I[8 * g + 2 * k] ? pair_i[g][k] : ~pair_i[g][k];
      assign term_b[k] = TEMPLATE_Q[8 * g + 2 * k] ? pair_q[g][k] : ~pair_q[g][k];
      assign term_c[k] = TEMPLATE_I[8 * g + 2 * k] ? pair_q[g][k] : ~pair_q[g][k];
      assign term_d[k] = TEMPLATE_Q[8 * g + 2 * k] ? pair_i[g][k] : ~pair_i[g][k];
    end

    always_ff @(posedge sums_clk) begin
      sum_a[g] <= sum_of_four(term_a, CORRECTION_I);
      sum_b[g] <= sum_of_four(term_b, CORRECTION_Q);
      sum_c[g] <= sum_of_four(term_c, CORRECTION_I);
      sum_d[g] <= sum_of_four(term_d, CORRECTION_Q);
    end
  end

  // Absolute values
  logic direct_absolute_clk;
  logic conjugate_absolute_clk;

  lf_clock_gate direct_absolute_gate (
    .clk     (clk),
    .enable  (sums_valid | rst),
    .test_en (scan_en),
    .gclk    (direct_absolute_clk)
  );

  lf_clock_gate conjugate_absolute_gate (
    .clk     (clk),
    .enable  (sums_despread | rst),
    .test_en (scan_en),
    .gclk    (conjugate_absolute_clk)
  );

  logic [7:0][7:0] direct_re;
  logic [7:0][7:0] direct_im;
  logic [7:0][7:0] conjugate_re;
  logic [7:0][7:0] conjugate_im;

  for (genvar g = 0; g < 8; g++) begin : absolute_stage
    localparam int OFFSET_I = 64 - negative_chips(TEMPLATE_I, g);
    localparam int OFFSET_Q = 64 - negative_chips(TEMPLATE_Q, g);
    localparam logic [8:0] SUM_OFFSET = 9'(OFFSET_I + OFFSET_Q);
    localparam logic [8:0] DIFFERENCE_OFFSET = 9'(OFFSET_I - OFFSET_Q);

    (* keep *) logic conjugate_enable;
    logic [27:0] conjugate_sums;
    logic [6:0] a;
    logic [6:0] b;
    logic [6:0] c;
    logic [6:0] d;
    logic [8:0] re;
    logic [8:0] im;
    logic [8:0] re_conjugate;
    logic [8:0] im_conjugate;

    // The conjugate adders see zero outside a despread. Each segment has its
    // own copy of the enable to keep the fanout short.
    always_ff @(posedge clk) begin
      if (rst | flush) begin
        conjugate_enable <= 1'b0;
      end else begin
        conjugate_enable <= pairs_despread;
      end
    end

    lf_isolate #(.WIDTH(28)) conjugate_isolate (
      .enable (conjugate_enable),
      .d      ({sum_d[g], sum_c[g], sum_b[g], sum_a[g]}),
      .q      (conjugate_sums)
    );

    assign {d, c, b, a} = conjugate_sums;

    assign re = {2'b00, sum_a[g]} + {2'b00, sum_b[g]} - SUM_OFFSET;
    assign im = {2'b00, sum_c[g]} - {2'b00, sum_d[g]} - DIFFERENCE_OFFSET;
    assign re_conjugate = {2'b00, a} - {2'b00, b} - DIFFERENCE_OFFSET;
    assign im_conjugate = {2'b00, c} + {2'b00, d} - SUM_OFFSET;

    always_ff @(posedge direct_absolute_clk) begin
      direct_re[g] <= absolute(re);
      direct_im[g] <= absolute(im);
    end

    always_ff @(posedge conjugate_absolute_clk) begin
      conjugate_re[g] <= absolute(re_conjugate);
      conjugate_im[g] <= absolute(im_conjugate);
    end
  end

  // Segment magnitudes
  logic direct_magnitude_clk;
  logic conjugate_magnitude_clk;

  lf_clock_gate direct_magnitude_gate (
    .clk     (clk),
    .enable  (absolute_valid | rst),
    .test_en (scan_en),
    .gclk    (direct_magnitude_clk)
  );

  lf_clock_gate conjugate_magnitude_gate (
    .clk     (clk),
    .enable  (absolute_despread | rst),
    .test_en (scan_en),
    .gclk    (conjugate_magnitude_clk)
  );

  logic [7:0][7:0] direct_magnitude;
  logic [7:0][7:0] conjugate_magnitude;

  always_ff @(posedge direct_magnitude_clk) begin
    for (int g = 0; g < 8; g++) begin
      direct_magnitude[g] <= magnitude(direct_re[g], direct_im[g]);
    end
  end

  always_ff @(posedge conjugate_magnitude_clk) begin
    for (int g = 0; g < 8; g++) begin
      conjugate_magnitude[g] <= magnitude(conjugate_re[g], conjugate_im[g]);
    end
  end

  // Half sums
  logic direct_half_clk;
  logic conjugate_half_clk;

  lf_clock_gate direct_half_gate (
    .clk     (clk),
    .enable  (magnitude_valid | rst),
    .test_en (scan_en),
    .gclk    (direct_half_clk)
  );

  lf_clock_gate conjugate_half_gate (
    .clk     (clk),
    .enable  (magnitude_despread | rst),
    .test_en (scan_en),
    .gclk    (conjugate_half_clk)
  );

  logic [1:0][9:0] direct_half;
  logic [1:0][9:0] conjugate_half;

  always_ff @(posedge direct_half_clk) begin
    for (int h = 0; h < 2; h++) begin
      direct_half[h] <= ({2'b00, direct_magnitude[4 * h]} + {2'b00, direct_magnitude[4 * h + 1]})
                        + ({2'b00, direct_magnitude[4 * h + 2]} + {2'b00, direct_magnitude[4 * h + 3]});
    end
  end

  always_ff @(posedge conjugate_half_clk) begin
    for (int h = 0; h < 2; h++) begin
      conjugate_half[h] <= ({2'b00, conjugate_magnitude[4 * h]} + {2'b00, conjugate_magnitude[4 * h + 1]})
                           + ({2'b00, conjugate_magnitude[4 * h + 2]} + {2'b00, conjugate_magnitude[4 * h + 3]});
    end
  end

  // Scores
  logic direct_score_clk;
  logic conjugate_score_clk;

  lf_clock_gate direct_score_gate (
    .clk     (clk),
    .enable  (half_valid | rst),
    .test_en (scan_en),
    .gclk    (direct_score_clk)
  );

  lf_clock_gate conjugate_score_gate (
    .clk     (clk),
    .enable  (half_despread | rst),
    .test_en (scan_en),
    .gclk    (conjugate_score_clk)
  );

  always_ff @(posedge direct_score_clk) begin
    direct_score <= {1'b0, direct_half[0]} + {1'b0, direct_half[1]};
  end

  always_ff @(posedge conjugate_score_clk) begin
    conjugate_score <= {1'b0, conjugate_half[0]} + {1'b0, conjugate_half[1]};
  end

endmodule
