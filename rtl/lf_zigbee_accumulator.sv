// Leaky preamble accumulators, one for each of the 64 sample phases. Each
// entry holds acc - acc/8 + M over the samples of its phase. The entries have
// no reset and one clock gate each; a reset vector of written flags makes an
// entry read 0 until its first write after a clear. The entry is read one
// cycle ahead of the score, summed with it, then written back and compared
// with the lock threshold in the following cycle.
module lf_zigbee_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        clear,
  input  logic        read_enable,
  input  logic [5:0]  read_phase,
  input  logic        sum_enable,
  input  logic [10:0] score,
  input  logic        write_enable,
  input  logic [13:0] threshold,
  output logic        sum_valid,
  output logic        above_threshold,
  output logic [5:0]  write_phase,
  output logic        busy_next
);

  // Sklansky carry network. Synthesis maps a plain 14-bit add to a ripple
  // chain of about 14 gate delays, which does not fit an ASAP7 stage behind
  // the carry-save level.
  function automatic logic [13:0] prefix_add(input logic [13:0] a, input logic [13:0] b, input logic carry_in);
    logic [13:0] generate_bits;
    logic [13:0] propagate_bits;
    logic [13:0] group_generate;
    logic [13:0] group_propagate;
    logic [13:0] carry;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 14; i++) begin
        if (((i >> level) & 1) == 1) begin
          logic [3:0] j;
          j = 4'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    carry[0] = carry_in;
    for (int i = 1; i < 14; i++) begin
      carry[i] = group_generate[i - 1] | (group_propagate[i - 1] & carry_in);
    end
    return propagate_bits ^ carry;
  endfunction

  logic [63:0] write_select;
  logic [63:0][13:0] entry;
  logic [63:0] written;
  logic [13:0] stored;
  logic [13:0] sum;

  // Entries
  for (genvar i = 0; i < 64; i++) begin : bank
    logic entry_clk;
    logic [13:0] value;

    assign write_select[i] = write_enable & (write_phase == 6'(i));

    lf_clock_gate entry_gate (
      .clk     (clk),
      .enable  (write_select[i] | rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= sum;
    end

    assign entry[i] = value;
  end

  // Written flags
  logic written_clk;

  lf_clock_gate written_gate (
    .clk     (clk),
    .enable  (write_enable | clear | flush | rst),
    .test_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst | flush | clear) begin
      written <= '0;
    end else begin
      written <= written | write_select;
    end
  end

  // Registered read
  logic read_clk;

  lf_clock_gate read_gate (
    .clk     (clk),
    .enable  (read_enable | rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stored      <= written[read_phase] ? entry[read_phase] : 14'd0;
    write_phase <= read_phase;
  end

  // Leaky sum
  logic sum_clk;

  lf_clock_gate sum_gate (
    .clk     (clk),
    .enable  (sum_enable | rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  // acc - acc/8 + M as one carry-save level, with the 1 of -acc/8 = ~(acc/8) + 1
  // as the carry-in
  logic [13:0] leak;
  logic [13:0] partial_sum;
  logic [13:0] partial_carry;

  assign leak          = ~(stored >> 3);
  assign partial_sum   = stored ^ leak ^ {3'b000, score};
  assign partial_carry = (stored & leak) | (stored & {3'b000, score}) | (leak & {3'b000, score});

  always_ff @(posedge sum_clk) begin
    sum <= prefix_add(partial_sum, partial_carry << 1, 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_enable;
    end
  end

  assign above_threshold = sum >= threshold;

  assign busy_next = sum_enable & ~flush;

endmodule
