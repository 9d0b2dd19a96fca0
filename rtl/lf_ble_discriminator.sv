// FM discriminator: the sign of I[n-1] Q[n] - Q[n-1] I[n] for each sample. The previous sample is the
// Booth multiplier of both products and is kept as encoded digits, and the new sample and its negation
// are the multiples, so the first stage starts at the digit select. Both products leave the first
// stage as carry-save pairs, and the second stage adds the four rows and keeps the sign.
module lf_ble_discriminator (
  input  logic        clk,
  input  logic        rst_local,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_restart,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        operand_valid,
  output logic        frequency_bit
);

  logic        sample_clk;
  logic        product_clk;

  logic [11:0] current_i;
  logic [11:0] current_q;
  logic [12:0] current_negated_i;
  logic [12:0] current_negated_q;
  logic [17:0] previous_digits_i;
  logic [17:0] previous_digits_q;

  logic [5:0]  operand_enable;

  logic [11:0] operand_i;
  logic [11:0] operand_q;
  logic [12:0] operand_negated_i;
  logic [12:0] operand_negated_q;
  logic [17:0] operand_digits_i;
  logic [17:0] operand_digits_q;

  logic [24:0] direct_sum;
  logic [24:0] direct_carry;
  logic [24:0] cross_sum;
  logic [24:0] cross_carry;
  logic [24:0] direct_sum_reg;
  logic [24:0] direct_carry_reg;
  logic [24:0] cross_sum_reg;
  logic [24:0] cross_carry_reg;

  logic [24:0] merge_sum;
  logic [24:0] merge_carry;
  logic [24:0] final_sum;
  logic [24:0] final_carry;

  // radix-4 Booth digits, {negative, one, two} each
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] extended;
    logic [2:0]  triple;
    logic [17:0] digits;
    extended = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      triple = extended[2 * k +: 3];
      digits[3 * k + 2] = triple[2];
      digits[3 * k + 1] = triple[1] ^ triple[0];
      digits[3 * k] = (triple[2] ^ triple[1]) & ~(triple[1] ^ triple[0]);
    end
    return digits;
  endfunction

  // sample registers
  lf_clock_gate sample_gate (
    .clk     (clk),
    .enable  (sample_valid | rst_local),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  // A restart makes the previous sample zero, so the first bit after it is always 1.
  always_ff @(posedge sample_clk) begin
    current_i <= sample_i;
    current_q <= sample_q;
    current_negated_i <= -{sample_i[11], sample_i};
    current_negated_q <= -{sample_q[11], sample_q};
    previous_digits_i <= sample_restart ? '0 : booth_digits(current_i);
    previous_digits_q <= sample_restart ? '0 : booth_digits(current_q);
  end

  // operand isolation
  // Each bus has its own copy of the stage valid to keep the enable fanout small. Synthesis must
  // keep these equal registers apart.
  for (genvar k = 0; k < 6; k++) begin : operand_enable_copy
    (* keep *) logic value;
    always_ff @(posedge clk) begin
      if (rst_local)
        value <= 1'b0;
      else
        value <= sample_valid;
    end
    assign operand_enable[k] = value;
  end

  lf_isolate #(.WIDTH(12)) isolate_current_i (.enable(operand_enable[0]), .d(current_i), .q(operand_i));
  lf_isolate #(.WIDTH(12)) isolate_current_q (.enable(operand_enable[1]), .d(current_q), .q(operand_q));
  lf_isolate #(.WIDTH(13)) isolate_negated_i (.enable(operand_enable[2]), .d(current_negated_i), .q(operand_negated_i));
  lf_isolate #(.WIDTH(13)) isolate_negated_q (.enable(operand_enable[3]), .d(current_negated_q), .q(operand_negated_q));
  lf_isolate #(.WIDTH(18)) isolate_digits_i (.enable(operand_enable[4]), .d(previous_digits_i), .q(operand_digits_i));
  lf_isolate #(.WIDTH(18)) isolate_digits_q (.enable(operand_enable[5]), .d(previous_digits_q), .q(operand_digits_q));

  // I[n-1] Q[n]
  lf_ble_multiplier direct_product (
    .digits           (operand_digits_i),
    .multiple         ({operand_q[11], operand_q}),
    .multiple_negated (operand_negated_q),
    .sum              (direct_sum),
    .carry            (direct_carry)
  );

  // Q[n-1] (-I[n]), with the multiples swapped
  lf_ble_multiplier cross_product (
    .digits           (operand_digits_q),
    .multiple         (operand_negated_i),
    .multiple_negated ({operand_i[11], operand_i}),
    .sum              (cross_sum),
    .carry            (cross_carry)
  );

  // product registers
  lf_clock_gate product_gate (
    .clk     (clk),
    .enable  (operand_valid | rst_local),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    direct_sum_reg <= direct_sum;
    direct_carry_reg <= direct_carry;
    cross_sum_reg <= cross_sum;
    cross_carry_reg <= cross_carry;
  end

  // final add
  always_comb begin
    merge_sum = direct_sum_reg ^ direct_carry_reg ^ cross_sum_reg;
    merge_carry = ((direct_sum_reg & direct_carry_reg) | (direct_sum_reg & cross_sum_reg) | (direct_carry_reg & cross_sum_reg)) << 1;
    final_sum = merge_sum ^ merge_carry ^ cross_carry_reg;
    final_carry = ((merge_sum & merge_carry) | (merge_sum & cross_carry_reg) | (merge_carry & cross_carry_reg)) << 1;
  end

  assign frequency_bit = $signed(final_sum + final_carry) >= 25'sd0;

endmodule
