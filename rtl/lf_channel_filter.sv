// Channel filter of one chain: 32 taps, decimation by 4, one multiply-
// accumulate per rail. Every fourth sample from the 32nd on starts a run of
// 32 cycles that reads the circular buffer oldest first, so the samples that
// arrive during a run only replace taps that the run has already read. The
// sum is rounded to nearest even and saturated to 12 bits.
module lf_channel_filter
  import lf_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid_next,
  output logic        busy_next
);

  localparam int Taps   = 32;
  localparam int Digits = 6;

  // Booth digits of one coefficient
  typedef struct packed {
    logic [Digits-1:0] one;
    logic [Digits-1:0] two;
    logic [Digits-1:0] negative;
  } digits_t;

  typedef digits_t [Taps-1:0] digit_table_t;

  function automatic int magnitude_sum();
    int total;
    int value;

    total = 0;
    for (int t = 0; t < Taps; t++) begin
      value = int'(FIR_COEF[t]);
      total += (value < 0) ? -value : value;
    end
    return total;
  endfunction

  // The sum reaches at most 2048 times the sum of |h|
  localparam int SumWidth      = $clog2(2048 * magnitude_sum() + 1) + 1;
  localparam int ProductWidth  = (SumWidth < 24) ? SumWidth : 24;
  localparam int QuotientWidth = SumWidth - FIR_SHIFT;

  function automatic digit_table_t recode_table();
    digit_table_t table_digits;
    logic [12:0]  bits;
    logic [2:0]   triple;

    for (int t = 0; t < Taps; t++) begin
      bits = {FIR_COEF[t], 1'b0};
      for (int k = 0; k < Digits; k++) begin
        triple = bits[2*k +: 3];
        table_digits[t].one[k]      = triple[1] ^ triple[0];
        table_digits[t].two[k]      = (triple == 3'b100) || (triple == 3'b011);
        table_digits[t].negative[k] = triple[2] && (triple != 3'b111);
      end
    end
    return table_digits;
  endfunction

  // Each row keeps its sign as an inverted top bit and each negative digit
  // needs a one added. Both parts depend on the coefficient alone, so their
  // total over the 32 taps is preloaded into the sum.
  function automatic logic [SumWidth-1:0] recoding_constant();
    digit_table_t table_digits;
    longint       total;

    table_digits = recode_table();
    total = 0;
    for (int t = 0; t < Taps; t++) begin
      for (int k = 0; k < Digits; k++) begin
        total += (longint'(table_digits[t].negative[k]) - 4096) << (2 * k);
      end
    end
    return SumWidth'(total);
  endfunction

  localparam digit_table_t        CoefficientDigits = recode_table();
  localparam logic [SumWidth-1:0] RecodingConstant  = recoding_constant();
  localparam logic [SumWidth-1:0] StickyMask        = (SumWidth'(1) << (FIR_SHIFT - 1)) - 1'b1;

  typedef struct packed {
    logic [SumWidth-1:0] sum;
    logic [SumWidth-1:0] carry;
  } carry_save_t;

  typedef struct packed {
    logic [ProductWidth-1:0] sum;
    logic [ProductWidth-1:0] carry;
  } product_t;

  function automatic carry_save_t compress(
    logic [SumWidth-1:0] first,
    logic [SumWidth-1:0] second,
    logic [SumWidth-1:0] third
  );
    carry_save_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Product of a tap and a recoded coefficient in carry-save form, without
  // the recoding constant. The rows are positive and sum to less than 2^24.
  function automatic product_t multiply(logic [11:0] tap, digits_t digits);
    logic [SumWidth-1:0] rows [Digits];
    logic [12:0]         single;
    logic [12:0]         double;
    logic [12:0]         selected;
    logic [12:0]         row;
    carry_save_t         low;
    carry_save_t         high;
    carry_save_t         merged;
    carry_save_t         total;
    product_t            result;

    single = {tap[11], tap};
    double = {tap, 1'b0};

    // Recoded rows
    for (int k = 0; k < Digits; k++) begin
      selected = ({13{digits.one[k]}} & single) | ({13{digits.two[k]}} & double);
      row      = selected ^ {13{digits.negative[k]}};
      rows[k]  = SumWidth'({!row[12], row[11:0]}) << (2 * k);
    end

    // Six rows to two
    low    = compress(rows[0], rows[1], rows[2]);
    high   = compress(rows[3], rows[4], rows[5]);
    merged = compress(low.sum, low.carry, high.sum);
    total  = compress(merged.sum, merged.carry, high.carry);
    result.sum   = total.sum[ProductWidth-1:0];
    result.carry = total.carry[ProductWidth-1:0];
    return result;
  endfunction

  function automatic logic [SumWidth-1:0] accumulate(logic [SumWidth-1:0] base, product_t product);
    carry_save_t total;

    total = compress(base, SumWidth'(product.sum), SumWidth'(product.carry));
    return total.sum + total.carry;
  endfunction

  // Round to nearest even, then saturate to 12 bits
  function automatic logic [11:0] round_saturate(logic [SumWidth-1:0] sum);
    logic signed [QuotientWidth-1:0] quotient;
    logic                            round_up;
    logic                            above;
    logic                            below;

    quotient = sum[SumWidth-1:FIR_SHIFT];
    round_up = sum[FIR_SHIFT-1] & (|(sum & StickyMask) | quotient[0]);
    above    = (quotient > 2047) || ((quotient == 2047) && round_up);
    below    = quotient < -2048;
    if (above) begin
      return 12'h7ff;
    end else if (below) begin
      return 12'h800;
    end
    return 12'(quotient) + {11'd0, round_up};
  endfunction

  (* keep *) logic rst_local;
  (* keep *) logic tap_valid;
  (* keep *) logic tap_operand_valid;
  (* keep *) logic digit_operand_valid;

  logic                take;
  logic                start;
  logic                run_active;
  logic                run_active_next;
  logic                tap_valid_next;
  logic                product_valid;
  logic                product_valid_next;
  logic                sum_ready;
  logic                sum_ready_next;
  logic                input_enable;
  logic                input_clk;
  logic                sequence_enable;
  logic                sequence_clk;
  logic                tap_enable;
  logic                tap_clk;
  logic                product_enable;
  logic                product_clk;
  logic                sum_enable;
  logic                sum_clk;
  logic                out_enable;
  logic                out_clk;
  logic [Taps-1:0]     entry_enable;
  logic [Taps-1:0]     entry_clk;
  logic [4:0]          write_index;
  logic                filled;
  logic [4:0]          read_index;
  logic [4:0]          tap_count;
  logic [11:0]         buffer_i [Taps];
  logic [11:0]         buffer_q [Taps];
  logic [11:0]         tap_i;
  logic [11:0]         tap_q;
  digits_t             tap_digits;
  logic                tap_first;
  logic                tap_last;
  logic [11:0]         operand_i;
  logic [11:0]         operand_q;
  digits_t             operand_digits;
  product_t            product_i;
  product_t            product_q;
  logic                product_first;
  logic                product_last;
  logic [SumWidth-1:0] sum_i;
  logic [SumWidth-1:0] sum_q;

  // Output after n = 31, 35, 39 and so on
  assign take  = in_valid & !rst_local;
  assign start = take & (write_index[1:0] == 2'b11) & (filled | (write_index == 5'd31));

  // Local reset and stage valids
  assign run_active_next    = !rst_local & (start | (run_active & (tap_count != 5'd31)));
  assign tap_valid_next     = run_active & !rst_local;
  assign product_valid_next = tap_valid & !rst_local;
  assign sum_ready_next     = product_valid & product_last & !rst_local;
  assign out_valid_next     = sum_ready & !rst_local;
  assign busy_next          = run_active_next | tap_valid_next | product_valid_next | sum_ready_next | out_valid_next;

  always_ff @(posedge clk) begin
    rst_local     <= rst;
    run_active    <= run_active_next;
    tap_valid     <= tap_valid_next;
    product_valid <= product_valid_next;
    sum_ready     <= sum_ready_next;
    out_valid     <= out_valid_next;
  end

  // Copies of the tap valid for the isolation gates, which load it heavily
  always_ff @(posedge clk) begin
    tap_operand_valid   <= tap_valid_next;
    digit_operand_valid <= tap_valid_next;
  end

  // Register group clocks
  assign input_enable    = in_valid | rst_local;
  assign sequence_enable = run_active | start | rst_local;
  assign tap_enable      = run_active | rst_local;
  assign product_enable  = tap_valid | rst_local;
  assign sum_enable      = product_valid | rst_local;
  assign out_enable      = sum_ready | rst_local;

  lf_clock_gate input_gate (
    .clk     (clk),
    .enable  (input_enable),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  lf_clock_gate sequence_gate (
    .clk     (clk),
    .enable  (sequence_enable),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  lf_clock_gate tap_gate (
    .clk     (clk),
    .enable  (tap_enable),
    .test_en (scan_en),
    .gclk    (tap_clk)
  );

  lf_clock_gate product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  lf_clock_gate sum_gate (
    .clk     (clk),
    .enable  (sum_enable),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  lf_clock_gate out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  // Write position and fill count
  always_ff @(posedge input_clk) begin
    if (rst_local) begin
      write_index <= '0;
      filled      <= 1'b0;
    end else begin
      write_index <= write_index + 1'b1;
      filled      <= filled | (write_index == 5'd31);
    end
  end

  // Circular buffer, one gate per entry
  for (genvar e = 0; e < Taps; e++) begin : entry
    logic [11:0] value_i;
    logic [11:0] value_q;

    assign entry_enable[e] = (in_valid & (write_index == 5'(e))) | rst_local;

    lf_clock_gate entry_gate (
      .clk     (clk),
      .enable  (entry_enable[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value_i <= in_i;
      value_q <= in_q;
    end

    assign buffer_i[e] = value_i;
    assign buffer_q[e] = value_q;
  end

  // Run sequence. The oldest of the 32 samples sits one entry past the
  // newest, and tap count t pairs it with coefficient 31 - t.
  always_ff @(posedge sequence_clk) begin
    if (rst_local) begin
      read_index <= '0;
      tap_count  <= '0;
    end else if (start) begin
      read_index <= write_index + 1'b1;
      tap_count  <= '0;
    end else begin
      read_index <= read_index + 1'b1;
      tap_count  <= tap_count + 1'b1;
    end
  end

  // Tap and coefficient registers
  always_ff @(posedge tap_clk) begin
    tap_i      <= buffer_i[read_index];
    tap_q      <= buffer_q[read_index];
    tap_digits <= CoefficientDigits[~tap_count];
    tap_first  <= tap_count == 5'd0;
    tap_last   <= tap_count == 5'd31;
  end

  // Partial products
  lf_isolate #(
    .WIDTH (24)
  ) tap_isolate (
    .enable (tap_operand_valid),
    .d      ({tap_i, tap_q}),
    .q      ({operand_i, operand_q})
  );

  lf_isolate #(
    .WIDTH ($bits(digits_t))
  ) digit_isolate (
    .enable (digit_operand_valid),
    .d      (tap_digits),
    .q      (operand_digits)
  );

  always_ff @(posedge product_clk) begin
    product_i     <= multiply(operand_i, operand_digits);
    product_q     <= multiply(operand_q, operand_digits);
    product_first <= tap_first;
    product_last  <= tap_last;
  end

  // Accumulation
  always_ff @(posedge sum_clk) begin
    sum_i <= accumulate(product_first ? RecodingConstant : sum_i, product_i);
    sum_q <= accumulate(product_first ? RecodingConstant : sum_q, product_q);
  end

  // Rounding and saturation
  always_ff @(posedge out_clk) begin
    out_i <= round_saturate(sum_i);
    out_q <= round_saturate(sum_q);
  end

endmodule
