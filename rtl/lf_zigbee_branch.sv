// 802.15.4 detector on chain 1. Each sample is quantized to 4 bits a rail and
// shifted into a 64-sample delay line, which the correlator scores against
// symbol zero, and a leaky accumulator for each sample phase finds the
// preamble. After lock, the line is rotated in place by one segment on each of
// 8 cycles at every symbol boundary, so the one correlator scores all 16
// symbols, and the decoded symbols are matched against the SFD and the PHR.
module lf_zigbee_branch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        smp_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The quantizer keeps bits 11 to 7 of each rail.
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] smp_seq,
  input  logic        smp_restart,
  input  logic [13:0] zb_lock_thr,
  input  logic [6:0]  zb_len_min,
  input  logic [6:0]  zb_len_max,
  output logic        hit,
  output logic [15:0] hit_seq,
  output logic        hold,
  output logic        check_done,
  output logic        check_pass,
  output logic [7:0]  check_len,
  output logic        busy_next
);

  // The line holds still for two cycles after its 8 rotations, so that the
  // sample waiting in the skid register reaches the accumulator read only
  // after the boundary's symbol has updated the state.
  localparam int ROTATIONS = 8;
  localparam int SETTLE = 2;

  localparam logic [3:0] SYMBOL_SFD_FIRST = 4'd7;
  localparam logic [3:0] SYMBOL_SFD_SECOND = 4'd10;
  localparam logic [3:0] LAST_SFD_BOUNDARY = 4'd11;

  // Bit 2 is the hold output
  typedef enum logic [2:0] {
    SEARCH    = 3'b000,
    PHR_LOW   = 3'b001,
    PHR_HIGH  = 3'b010,
    SFD_WAIT  = 3'b100,
    SFD_ARMED = 3'b101
  } state_t;

  // sat(y >>> 7, 4) from bits 11 to 7
  function automatic logic [3:0] quantize(input logic [4:0] value);
    if (value[4] != value[3]) begin
      return value[4] ? 4'b1000 : 4'b0111;
    end
    return value[3:0];
  endfunction

  state_t state;
  logic rst_local;
  logic flush;
  logic locked;
  logic hold_drop;
  logic [5:0] lock_phase;

  // Local reset
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // A restart clears every state and the work still in flight
  assign flush = rst_local | (smp_valid & smp_restart);

  assign locked = state != SEARCH;

  // Skid register
  logic boundary_sample;
  logic skid_full;
  logic skid_full_next;
  logic [7:0] skid_sample;
  logic [5:0] skid_phase;
  logic skid_boundary;
  logic skid_clk;
  logic shift;

  assign boundary_sample = locked & ~smp_restart & (smp_seq[5:0] == lock_phase);

  lf_clock_gate skid_gate (
    .clk     (clk),
    .enable  (smp_valid | rst_local),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_sample   <= {quantize(smp_q[11:7]), quantize(smp_i[11:7])};
    skid_phase    <= smp_seq[5:0];
    skid_boundary <= boundary_sample;
  end

  assign skid_full_next = ~rst_local & (smp_valid | (skid_full & ~shift));

  always_ff @(posedge clk) begin
    skid_full <= skid_full_next;
  end

  // Line control
  logic [3:0] line_count;
  logic [3:0] line_count_next;
  logic rotate;
  logic rotate_to_window;
  logic [5:0] fill_count;
  logic window_full;
  logic full_after_shift;
  logic start;
  logic start_despread;

  assign shift            = skid_full & (line_count == 4'd0);
  assign rotate_to_window = line_count > 4'(SETTLE + 1);
  assign full_after_shift = window_full | (fill_count == 6'd63);

  always_comb begin
    if (flush) begin
      line_count_next = 4'd0;
    end else if (shift & skid_boundary) begin
      line_count_next = 4'(ROTATIONS + SETTLE);
    end else if (line_count != 4'd0) begin
      line_count_next = line_count - 4'd1;
    end else begin
      line_count_next = 4'd0;
    end
  end

  // The rotate select drives every entry of the line, so it has its own flop
  always_ff @(posedge clk) begin
    line_count <= line_count_next;
    rotate     <= line_count_next > 4'(SETTLE);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fill_count  <= 6'd0;
      window_full <= 1'b0;
    end else if (shift & ~window_full) begin
      fill_count  <= fill_count + 6'd1;
      window_full <= fill_count == 6'd63;
    end
  end

  assign start          = (shift & full_after_shift) | (rotate & rotate_to_window);
  assign start_despread = (shift & skid_boundary) | rotate;

  // Delay line, z[s - 63] in entry 0
  logic [63:0][7:0] line;
  logic line_clk;

  lf_clock_gate line_gate (
    .clk     (clk),
    .enable  (shift | rotate | rst_local),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rotate) begin
      line <= {line[7:0], line[63:8]};
    end else begin
      line <= {skid_sample, line[63:1]};
    end
  end

  // Phase of the sample in the line. The sample that waited through a
  // despread is followed five cycles later by the next one, before its own
  // accumulator read, so the phase is carried one register further.
  logic [5:0] line_phase;
  logic [5:0] read_phase;
  logic phase_follow;
  logic phase_clk;
  logic read_phase_clk;

  lf_clock_gate phase_gate (
    .clk     (clk),
    .enable  (shift | rst_local),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    line_phase <= skid_phase;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      phase_follow <= 1'b0;
    end else begin
      phase_follow <= shift;
    end
  end

  lf_clock_gate read_phase_gate (
    .clk     (clk),
    .enable  (phase_follow | rst_local),
    .test_en (scan_en),
    .gclk    (read_phase_clk)
  );

  always_ff @(posedge read_phase_clk) begin
    read_phase <= line_phase;
  end

  // Correlator
  logic score_valid_next;
  logic score_despread_next;
  logic score_valid;
  logic score_despread;
  logic [10:0] direct_score;
  logic [10:0] conjugate_score;
  logic correlator_busy_next;

  lf_zigbee_correlator correlator (
    .clk                 (clk),
    .rst                 (rst_local),
    .scan_en             (scan_en),
    .flush               (flush),
    .start               (start),
    .start_despread      (start_despread),
    .window_enable       (window_full),
    .window              (line),
    .score_valid_next    (score_valid_next),
    .score_despread_next (score_despread_next),
    .score_valid         (score_valid),
    .score_despread      (score_despread),
    .direct_score        (direct_score),
    .conjugate_score     (conjugate_score),
    .busy_next           (correlator_busy_next)
  );

  // Preamble accumulators
  logic accumulator_clear;
  logic sum_valid;
  logic above_threshold;
  logic accumulate;
  logic [5:0] write_phase;
  logic accumulator_busy_next;
  logic lock_found;

  assign accumulate = sum_valid & (state == SEARCH);
  assign lock_found = accumulate & above_threshold;

  lf_zigbee_accumulator accumulator (
    .clk             (clk),
    .rst             (rst_local),
    .scan_en         (scan_en),
    .flush           (flush),
    .clear           (accumulator_clear),
    .read_enable     (score_valid_next & ~score_despread_next),
    .read_phase      (read_phase),
    .sum_enable      (score_valid & ~score_despread),
    .score           (direct_score),
    .write_enable    (accumulate),
    .threshold       (zb_lock_thr),
    .sum_valid       (sum_valid),
    .above_threshold (above_threshold),
    .write_phase     (write_phase),
    .busy_next       (accumulator_busy_next)
  );

  // Despreader
  logic symbol_valid;
  logic [3:0] symbol;
  logic despreader_busy_next;

  lf_zigbee_despreader despreader (
    .clk             (clk),
    .rst             (rst_local),
    .scan_en         (scan_en),
    .flush           (flush),
    .score_valid     (score_valid & score_despread),
    .direct_score    (direct_score),
    .conjugate_score (conjugate_score),
    .symbol_valid    (symbol_valid),
    .symbol          (symbol),
    .busy_next       (despreader_busy_next)
  );

  // Symbol sequence
  state_t state_next;
  logic [3:0] boundary_count;
  logic sfd_found;
  logic lock_lost;
  logic phr_low_found;
  logic phr_high_found;

  always_comb begin
    state_next     = state;
    sfd_found      = 1'b0;
    lock_lost      = 1'b0;
    phr_low_found  = 1'b0;
    phr_high_found = 1'b0;
    if (lock_found) begin
      state_next = SFD_WAIT;
    end
    if (symbol_valid) begin
      case (state)
        SFD_WAIT: begin
          if ((symbol == SYMBOL_SFD_FIRST) && (boundary_count != LAST_SFD_BOUNDARY)) begin
            state_next = SFD_ARMED;
          end else if ((symbol == 4'd0) && (boundary_count != LAST_SFD_BOUNDARY)) begin
            state_next = SFD_WAIT;
          end else begin
            state_next = SEARCH;
            lock_lost  = 1'b1;
          end
        end
        SFD_ARMED: begin
          if (symbol == SYMBOL_SFD_SECOND) begin
            state_next = PHR_LOW;
            sfd_found  = 1'b1;
          end else begin
            state_next = SEARCH;
            lock_lost  = 1'b1;
          end
        end
        PHR_LOW: begin
          state_next    = PHR_HIGH;
          phr_low_found = 1'b1;
        end
        PHR_HIGH: begin
          state_next     = SEARCH;
          phr_high_found = 1'b1;
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  assign accumulator_clear = lock_lost | phr_high_found;

  always_ff @(posedge clk) begin
    if (flush) begin
      state          <= SEARCH;
      boundary_count <= 4'd0;
      hit            <= 1'b0;
      check_done     <= 1'b0;
    end else begin
      state <= (state_next[2] & ~enable) ? SEARCH : state_next;
      if (lock_found) begin
        boundary_count <= 4'd0;
      end else if (symbol_valid & state[2]) begin
        boundary_count <= boundary_count + 4'd1;
      end
      hit        <= sfd_found;
      check_done <= phr_high_found;
    end
  end

  // A disabled chain drops its lock, and takes none from samples still in the
  // pipeline, so hold stays low until the chain is enabled again. With no
  // samples the drop needs an edge of its own, which the wake-up asks for.
  assign hold = state[2];
  assign hold_drop = state[2] & ~enable;

  // Lock phase
  logic lock_clk;

  lf_clock_gate lock_gate (
    .clk     (clk),
    .enable  (lock_found | rst_local),
    .test_en (scan_en),
    .gclk    (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    lock_phase <= write_phase;
  end

  // Hit sample, taken at each boundary until the SFD is found
  logic hit_seq_clk;

  lf_clock_gate hit_seq_gate (
    .clk     (clk),
    .enable  ((smp_valid & boundary_sample & state[2]) | rst_local),
    .test_en (scan_en),
    .gclk    (hit_seq_clk)
  );

  always_ff @(posedge hit_seq_clk) begin
    if (rst_local) begin
      hit_seq <= 16'd0;
    end else begin
      hit_seq <= smp_seq;
    end
  end

  // PHR
  logic [3:0] phr_low;
  logic [6:0] length;
  logic phr_clk;
  logic check_clk;

  lf_clock_gate phr_gate (
    .clk     (clk),
    .enable  (phr_low_found | rst_local),
    .test_en (scan_en),
    .gclk    (phr_clk)
  );

  always_ff @(posedge phr_clk) begin
    phr_low <= symbol;
  end

  assign length = {symbol[2:0], phr_low};

  lf_clock_gate check_gate (
    .clk     (clk),
    .enable  (phr_high_found | rst_local),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (rst_local) begin
      check_pass <= 1'b0;
      check_len  <= 8'd0;
    end else begin
      check_pass <= (length >= zb_len_min) & (length <= zb_len_max);
      check_len  <= {symbol[3], length};
    end
  end

  // Wake-up
  assign busy_next = skid_full_next | (line_count_next != 4'd0) | (shift & ~flush) | (sfd_found & ~flush)
                     | (phr_high_found & ~flush) | correlator_busy_next
                     | accumulator_busy_next | despreader_busy_next | hold_drop;

endmodule
