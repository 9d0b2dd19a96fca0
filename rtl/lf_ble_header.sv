// PDU header check after a sync hit. The bit in the middle of each of the next 16 symbols (hit sample
// plus 4j + 2) is de-whitened with the BLE whitening register seeded from the channel index, and once
// the sample 63 after the hit has been seen, the length and type are checked.
module lf_ble_header (
  input  logic        clk,
  input  logic        rst_local,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_restart,
  input  logic        sample_bit,
  input  logic        sync_hit,
  input  logic [5:0]  ble_chan,
  input  logic [7:0]  ble_maxlen,
  input  logic [15:0] ble_typemask,
  output logic        check_done,
  output logic        check_pass,
  output logic [7:0]  check_len,
  output logic [15:0] header
);

  logic        state_clk;
  logic        slice_clk;
  logic        header_clk;
  logic        check_clk;

  logic        active;
  logic [5:0]  offset;
  logic [6:0]  whitening;

  logic        active_now;
  logic        slice;
  logic        last;
  logic [6:0]  whitening_next;
  logic [3:0]  pdu_type;
  logic [7:0]  pdu_length;

  // Offset holds the previous sample's distance from the hit, so this sample is sliced when it
  // ends in 1 (distance 4j + 2) and the check follows distance 63. It is only read while active.
  assign active_now = active & ~sample_restart;
  assign slice = sample_valid & active_now & (offset[1:0] == 2'd1);
  assign last = sample_valid & active_now & (offset == 6'd62);

  lf_clock_gate state_gate (
    .clk     (clk),
    .enable  (sample_valid | rst_local),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst_local)
      active <= 1'b0;
    else
      active <= sync_hit | (active_now & ~last);
    offset <= sync_hit ? '0 : offset + 6'd1;
  end

  // whitening register, position 6 is the output and feeds positions 0 and 4
  assign whitening_next = {whitening[5:4], whitening[3] ^ whitening[6], whitening[2:0], whitening[6]};

  lf_clock_gate slice_gate (
    .clk     (clk),
    .enable  (sync_hit | slice | rst_local),
    .test_en (scan_en),
    .gclk    (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    whitening <= sync_hit ? {ble_chan[0], ble_chan[1], ble_chan[2], ble_chan[3], ble_chan[4], ble_chan[5], 1'b1} : whitening_next;
  end

  // Header register
  // It is also read as BLE_HEADER, so it has a reset and shifts only on the
  // sliced bits.
  lf_clock_gate header_gate (
    .clk     (clk),
    .enable  (slice | rst_local),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst_local) begin
      header <= 16'd0;
    end else begin
      header <= {sample_bit ^ whitening[6], header[15:1]};
    end
  end

  // check
  assign pdu_type = header[3:0];
  assign pdu_length = header[15:8];

  lf_clock_gate check_gate (
    .clk     (clk),
    .enable  (last | rst_local),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (rst_local)
      check_pass <= 1'b0;
    else
      check_pass <= (pdu_length <= ble_maxlen) & ble_typemask[pdu_type];
    check_len <= pdu_length;
  end

  always_ff @(posedge clk) begin
    if (rst_local)
      check_done <= 1'b0;
    else
      check_done <= last;
  end

endmodule
