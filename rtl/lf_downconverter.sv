// Downconverter of one chain. A 24-bit phase accumulator steps by the active
// increment on every sample, and its top 7 bits select the rotation
// coefficients (C, S). The sample is multiplied by (C - jS) over three stages:
// Booth-recoded sample and table registers, four multipliers reduced to
// carry-save form, and one final add per rail that keeps bits 20 to 9.
module lf_downconverter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [23:0] incr_value,
  input  logic        incr_load,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid_next,
  output logic        busy_next
);

  // Products and sums are kept modulo 2^21, which holds every |i C + q S|
  localparam int Width = 21;

  // Sum of the -2^11 that each of the five recoded rows carries
  localparam logic [Width-1:0] SignConstant = 21'h155800;

  typedef struct packed {
    logic [Width-1:0] sum;
    logic [Width-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(
    logic [Width-1:0] first,
    logic [Width-1:0] second,
    logic [Width-1:0] third
  );
    carry_save_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Radix-4 Booth digits of a sample
  typedef struct packed {
    logic [4:0] one;
    logic [4:0] two;
    logic [4:0] negative;
  } digits_t;

  function automatic digits_t recode(logic [9:0] sample);
    digits_t     result;
    logic [10:0] bits;
    logic [2:0]  triple;

    bits = {sample, 1'b0};
    for (int k = 0; k < 5; k++) begin
      triple = bits[2*k +: 3];
      result.one[k]      = triple[1] ^ triple[0];
      result.two[k]      = (triple == 3'b100) || (triple == 3'b011);
      result.negative[k] = triple[2] && (triple != 3'b111);
    end
    return result;
  endfunction

  // Product of a recoded sample and a coefficient in carry-save form. Each
  // row holds its sign as an inverted top bit, and the last row carries the
  // constant for that together with the negation bits. With negate set every
  // digit changes sign, which gives minus the product.
  function automatic carry_save_t multiply(
    digits_t     digits,
    logic [10:0] coefficient,
    logic        negate
  );
    logic [Width-1:0] rows [6];
    logic [11:0]      single;
    logic [11:0]      double;
    logic [11:0]      selected;
    logic [11:0]      row;
    logic             negative;
    carry_save_t      low;
    carry_save_t      high;
    carry_save_t      merged;

    single  = {coefficient[10], coefficient};
    double  = {coefficient, 1'b0};
    rows[5] = SignConstant;

    // Recoded rows
    for (int k = 0; k < 5; k++) begin
      negative = digits.negative[k] ^ negate;
      selected = ({12{digits.one[k]}} & single) | ({12{digits.two[k]}} & double);
      row      = selected ^ {12{negative}};
      rows[k]  = Width'({!row[11], row[10:0]}) << (2 * k);
      rows[5][2*k] = negative;
    end

    // Six rows to two
    low    = compress(rows[0], rows[1], rows[2]);
    high   = compress(rows[3], rows[4], rows[5]);
    merged = compress(low.sum, low.carry, high.sum);
    return compress(merged.sum, merged.carry, high.carry);
  endfunction

  // Final add of two products, scaled by 2^-9
  function automatic logic [11:0] scaled_sum(carry_save_t left, carry_save_t right);
    carry_save_t partial;
    carry_save_t total;

    partial = compress(left.sum, left.carry, right.sum);
    total   = compress(partial.sum, partial.carry, right.carry);
    return 12'((total.sum + total.carry) >> 9);
  endfunction

  (* keep *) logic rst_local;
  (* keep *) logic table_valid;
  (* keep *) logic sample_valid;
  (* keep *) logic coefficient_valid;

  logic               table_valid_next;
  logic               product_valid;
  logic               product_valid_next;
  logic               step_enable;
  logic               step_clk;
  logic               incr_enable;
  logic               incr_clk;
  logic               product_enable;
  logic               product_clk;
  logic               out_enable;
  logic               out_clk;
  logic [23:0]        phase;
  logic [23:0]        incr;
  logic signed [10:0] table_cos;
  logic signed [10:0] table_sin;
  digits_t            sample_i;
  digits_t            sample_q;
  logic [10:0]        rotation_cos;
  logic [10:0]        rotation_sin;
  digits_t            operand_i;
  digits_t            operand_q;
  logic [10:0]        operand_cos;
  logic [10:0]        operand_sin;
  carry_save_t        product_i_cos;
  carry_save_t        product_q_sin;
  carry_save_t        product_q_cos;
  carry_save_t        product_i_sin;

  // Local reset and stage valids
  assign table_valid_next   = in_valid & !rst_local;
  assign product_valid_next = table_valid & !rst_local;
  assign out_valid_next     = product_valid & !rst_local;
  assign busy_next          = table_valid_next | product_valid_next | out_valid_next;

  always_ff @(posedge clk) begin
    rst_local     <= rst;
    table_valid   <= table_valid_next;
    product_valid <= product_valid_next;
    out_valid     <= out_valid_next;
  end

  // Copies of the table valid for the isolation gates, which load it heavily
  always_ff @(posedge clk) begin
    sample_valid      <= table_valid_next;
    coefficient_valid <= table_valid_next;
  end

  // Register group clocks
  assign step_enable    = in_valid | rst_local;
  assign incr_enable    = incr_load | rst_local;
  assign product_enable = table_valid | rst_local;
  assign out_enable     = product_valid | rst_local;

  lf_clock_gate step_gate (
    .clk     (clk),
    .enable  (step_enable),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  lf_clock_gate incr_gate (
    .clk     (clk),
    .enable  (incr_enable),
    .test_en (scan_en),
    .gclk    (incr_clk)
  );

  lf_clock_gate product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  lf_clock_gate out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  // Active increment. No step falls between a load and the next sample, so a
  // loaded value can go straight into use and needs no pending copy.
  always_ff @(posedge incr_clk) begin
    incr <= incr_value;
  end

  // Phase accumulator
  always_ff @(posedge step_clk) begin
    if (rst_local) begin
      phase <= '0;
    end else begin
      phase <= phase + incr;
    end
  end

  // Recoded sample and table registers
  lf_rotation_table rotation_table (
    .addr (phase[23:17]),
    .cos  (table_cos),
    .sin  (table_sin)
  );

  always_ff @(posedge step_clk) begin
    sample_i     <= recode(in_i);
    sample_q     <= recode(in_q);
    rotation_cos <= table_cos;
    rotation_sin <= table_sin;
  end

  // Partial products
  lf_isolate #(
    .WIDTH (2 * $bits(digits_t))
  ) sample_isolate (
    .enable (sample_valid),
    .d      ({sample_i, sample_q}),
    .q      ({operand_i, operand_q})
  );

  lf_isolate #(
    .WIDTH (22)
  ) coefficient_isolate (
    .enable (coefficient_valid),
    .d      ({rotation_cos, rotation_sin}),
    .q      ({operand_cos, operand_sin})
  );

  always_ff @(posedge product_clk) begin
    product_i_cos <= multiply(operand_i, operand_cos, 1'b0);
    product_q_sin <= multiply(operand_q, operand_sin, 1'b0);
    product_q_cos <= multiply(operand_q, operand_cos, 1'b0);
    product_i_sin <= multiply(operand_i, operand_sin, 1'b1);
  end

  // Final add: re = i C + q S, im = q C - i S
  always_ff @(posedge out_clk) begin
    out_i <= scaled_sum(product_i_cos, product_q_sin);
    out_q <= scaled_sum(product_q_cos, product_i_sin);
  end

endmodule
