// Output stream and AGC port registers. Each commit opens a context that
// reads the committed chain's history from the hit sample on, or from its
// oldest sample still held after a skip: up to K samples from the hit at
// once, and the rest up to the frame length after a pass. A
// context that is still sending when the next commit comes finishes first,
// and the new one waits in a second context. With stream_en set the stream
// carries every new sample of the selected chain, and the commit contexts
// advance without sending.
module lf_output_stream (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       chain_enable,
  input  logic [1:0]       chain_reset,
  input  logic             stream_en,
  input  logic             stream_sel,
  input  logic             commit_valid,
  input  logic             commit_chain,
  input  logic [15:0]      commit_seq,
  input  logic [7:0]       commit_skip,
  input  logic             pass_valid,
  input  logic [14:0]      frame_length,
  input  logic             fail_valid,
  input  logic             release_valid,
  input  logic [1:0]       commit,
  input  logic [1:0]       hold,
  input  logic [1:0][15:0] wr_seq,
  input  logic [1:0]       rd_valid,
  input  logic [1:0][23:0] rd_data,
  output logic [1:0]       rd_req,
  output logic [1:0]       rd_req_next,
  output logic [15:0]      rd_seq,
  output logic [31:0]      out_data,
  output logic             out_valid,
  output logic [3:0]       agc_ctrl
);

  localparam logic [14:0] ALWAYS_BLE = 15'd64;
  localparam logic [14:0] ALWAYS_ZIGBEE = 15'd128;

  (* keep *) logic rst_local;

  // Current context
  logic        current_active;
  logic        current_chain;
  logic        current_decided;
  logic        current_ended;
  logic [15:0] current_seq;
  logic [14:0] current_count;
  logic [14:0] current_limit;
  logic [15:0] current_end;

  // Waiting context
  logic        waiting_active;
  logic        waiting_chain;
  logic        waiting_decided;
  logic        waiting_ended;
  logic [15:0] waiting_seq;
  logic [7:0]  waiting_skip;
  logic [14:0] waiting_limit;
  logic [15:0] waiting_end;

  // Continuous stream
  logic        stream_mode;
  logic        stream_chain;
  logic [15:0] stream_seq;

  // Requests and output
  logic        outstanding;
  logic        outstanding_chain;
  logic [7:0]  request_tag;
  logic        data_ready;
  logic [15:0] current_seq_ahead;
  logic        current_written;
  logic        current_last;
  logic        stream_flush;
  logic [2:0]  gap;
  logic [2:0]  silent_pace;

  logic        current_position_clk;
  logic        current_limit_clk;
  logic        current_end_clk;
  logic        waiting_seq_clk;
  logic        waiting_limit_clk;
  logic        waiting_end_clk;
  logic        stream_clk;
  logic        request_clk;
  logic        out_clk;

  logic        standing_current;
  logic        standing_waiting;
  logic        end_current;
  logic        end_waiting;
  logic        kill_current;
  logic        kill_waiting;
  logic        fail_current;
  logic        pass_current;
  logic        fail_waiting;
  logic        pass_waiting;
  logic        current_done;
  logic        commit_to_current;
  logic        commit_to_waiting;
  logic        waiting_event;
  logic        promote;
  logic        current_can_send;
  logic        current_advance;
  logic        silent_advance;
  logic        stream_load;
  logic        stream_target;
  logic        stream_can_send;
  logic        stream_issue;
  logic        commit_issue;
  logic        request;
  logic        request_chain;
  logic        request_free;
  logic        response;
  logic        out_valid_next;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Events on the contexts
  // Verdicts and RELEASE belong to the standing commit, which is the newest
  // context. A disabled chain sends what it has written and no more. A
  // failed commit has ended too, so its last sample leaves without waiting
  // for the next write, ahead of a held hit whose oldest sample is near
  // the end of the history.
  assign standing_waiting = waiting_active;
  assign standing_current = current_active & ~waiting_active;

  assign fail_current = fail_valid & standing_current;
  assign pass_current = pass_valid & standing_current;
  assign fail_waiting = fail_valid & standing_waiting;
  assign pass_waiting = pass_valid & standing_waiting;
  assign end_current  = (release_valid & standing_current) | fail_current
                      | (current_active & ~chain_enable[current_chain] & ~current_ended);
  assign end_waiting  = (release_valid & standing_waiting) | fail_waiting
                      | (waiting_active & ~chain_enable[waiting_chain] & ~waiting_ended);
  assign kill_current = current_active & chain_reset[current_chain];
  assign kill_waiting = waiting_active & chain_reset[waiting_chain];

  assign current_done = kill_current
                      | (current_active & (current_count == current_limit) & (current_decided | current_ended))
                      | (current_active & current_ended & (current_seq == current_end));

  // A third context can only arise if a commit ends and fails while the one
  // before it is still sending, so a new commit then takes the waiting slot.
  assign commit_to_current = commit_valid & ~current_active & ~waiting_active;
  assign commit_to_waiting = commit_valid & ~commit_to_current;
  assign waiting_event     = end_waiting | kill_waiting | fail_waiting | pass_waiting | commit_to_waiting;
  assign promote           = ~current_active & waiting_active & ~waiting_event;

  // Sending from the current context
  // A committed stream runs one sample behind the writer, so a sample that
  // waits for its check (the first after an 802.15.4 PHR) goes out no later
  // than live samples do. The lag is waived once the commit has ended, for
  // the last sample of a frame that passed its check, while the continuous
  // stream holds the output, and while a switch to it sends the frame's last
  // written sample first.
  assign current_written = current_active
                         & (current_count != current_limit)
                         & (current_seq != wr_seq[current_chain])
                         & ~(current_ended & (current_seq == current_end))
                         & ~chain_reset[current_chain];
  assign current_seq_ahead = current_seq + 16'd1;
  assign current_last      = current_decided & (current_count + 15'd1 == current_limit);
  assign stream_flush      = stream_en & ~stream_mode & current_written;
  assign current_can_send  = current_written
                           & (current_ended | current_last | stream_mode | stream_flush
                              | (current_seq_ahead != wr_seq[current_chain]));

  assign request_free   = ~outstanding & ~data_ready;
  assign commit_issue   = ~stream_mode & current_can_send & request_free;
  assign silent_advance = stream_mode & current_can_send & (silent_pace == 3'd0);
  assign current_advance = commit_issue | silent_advance;

  // Continuous stream
  assign stream_load     = stream_en & (~stream_mode | (stream_sel != stream_chain));
  assign stream_target   = stream_load ? stream_sel : stream_chain;
  assign stream_can_send = stream_mode & (stream_seq != wr_seq[stream_chain]) & ~chain_reset[stream_chain];
  assign stream_issue    = stream_can_send & request_free;

  // Context flags
  always_ff @(posedge clk) begin
    if (rst_local) begin
      current_active  <= 1'b0;
      current_chain   <= 1'b0;
      current_decided <= 1'b0;
      current_ended   <= 1'b0;
      waiting_active  <= 1'b0;
      waiting_chain   <= 1'b0;
      waiting_decided <= 1'b0;
      waiting_ended   <= 1'b0;
    end else begin
      current_active <= commit_to_current | promote | (current_active & ~current_done);

      if (commit_to_current) begin
        current_chain   <= commit_chain;
        current_decided <= 1'b0;
        current_ended   <= 1'b0;
      end else if (promote) begin
        current_chain   <= waiting_chain;
        current_decided <= waiting_decided;
        current_ended   <= waiting_ended;
      end else begin
        current_decided <= current_decided | fail_current | pass_current;
        current_ended   <= current_ended | end_current;
      end

      waiting_active <= commit_to_waiting | (waiting_active & ~promote & ~kill_waiting);

      if (commit_to_waiting) begin
        waiting_chain   <= commit_chain;
        waiting_decided <= 1'b0;
        waiting_ended   <= 1'b0;
      end else begin
        waiting_decided <= waiting_decided | fail_waiting | pass_waiting;
        waiting_ended   <= waiting_ended | end_waiting;
      end
    end
  end

  // Current context: position
  // The count is the distance from the hit sample, so it starts at the skip.
  lf_clock_gate current_position_gate (
    .clk     (clk),
    .enable  (commit_to_current | promote | current_advance),
    .test_en (scan_en),
    .gclk    (current_position_clk)
  );

  always_ff @(posedge current_position_clk) begin
    if (commit_to_current) begin
      current_seq   <= commit_seq;
      current_count <= {7'd0, commit_skip};
    end else if (promote) begin
      current_seq   <= waiting_seq;
      current_count <= {7'd0, waiting_skip};
    end else begin
      current_seq   <= current_seq + 16'd1;
      current_count <= current_count + 15'd1;
    end
  end

  // Current context: limit and end
  lf_clock_gate current_limit_gate (
    .clk     (clk),
    .enable  (commit_to_current | promote | pass_current),
    .test_en (scan_en),
    .gclk    (current_limit_clk)
  );

  always_ff @(posedge current_limit_clk) begin
    if (commit_to_current) begin
      current_limit <= commit_chain ? ALWAYS_ZIGBEE : ALWAYS_BLE;
    end else if (promote) begin
      current_limit <= waiting_limit;
    end else begin
      current_limit <= frame_length;
    end
  end

  lf_clock_gate current_end_gate (
    .clk     (clk),
    .enable  (promote | end_current),
    .test_en (scan_en),
    .gclk    (current_end_clk)
  );

  always_ff @(posedge current_end_clk) begin
    current_end <= promote ? waiting_end : wr_seq[current_chain];
  end

  // Waiting context
  lf_clock_gate waiting_seq_gate (
    .clk     (clk),
    .enable  (commit_to_waiting),
    .test_en (scan_en),
    .gclk    (waiting_seq_clk)
  );

  always_ff @(posedge waiting_seq_clk) begin
    waiting_seq  <= commit_seq;
    waiting_skip <= commit_skip;
  end

  lf_clock_gate waiting_limit_gate (
    .clk     (clk),
    .enable  (commit_to_waiting | pass_waiting),
    .test_en (scan_en),
    .gclk    (waiting_limit_clk)
  );

  always_ff @(posedge waiting_limit_clk) begin
    if (commit_to_waiting) begin
      waiting_limit <= commit_chain ? ALWAYS_ZIGBEE : ALWAYS_BLE;
    end else begin
      waiting_limit <= frame_length;
    end
  end

  lf_clock_gate waiting_end_gate (
    .clk     (clk),
    .enable  (end_waiting),
    .test_en (scan_en),
    .gclk    (waiting_end_clk)
  );

  always_ff @(posedge waiting_end_clk) begin
    waiting_end <= wr_seq[waiting_chain];
  end

  // Continuous stream position
  // It starts at the next sample that the selected chain writes.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      stream_mode  <= 1'b0;
      stream_chain <= 1'b0;
    end else begin
      stream_mode  <= stream_en & ~stream_flush;
      stream_chain <= stream_sel;
    end
  end

  lf_clock_gate stream_gate (
    .clk     (clk),
    .enable  (stream_load | stream_issue | chain_reset[stream_target]),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (chain_reset[stream_target]) begin
      stream_seq <= 16'd0;
    end else if (stream_load) begin
      stream_seq <= wr_seq[stream_sel];
    end else begin
      stream_seq <= stream_seq + 16'd1;
    end
  end

  // Read requests
  assign request       = commit_issue | stream_issue;
  assign request_chain = stream_mode ? stream_chain : current_chain;

  always_comb begin
    rd_req_next = 2'b00;
    rd_req_next[request_chain] = request;
  end

  lf_clock_gate request_gate (
    .clk     (clk),
    .enable  (request),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    outstanding_chain <= request_chain;
    if (stream_mode) begin
      rd_seq      <= stream_seq;
      request_tag <= {stream_seq[5:0], 2'b00};
    end else begin
      rd_seq      <= current_seq;
      request_tag <= {current_count[5:0], current_chain ? 2'b10 : 2'b01};
    end
  end

  assign response = outstanding & rd_valid[outstanding_chain];

  // Output pacing
  // A sample leaves at least 8 cycles after the one before, whatever the
  // read latency, so catch-up runs at exactly one sample every 8 cycles.
  assign out_valid_next = data_ready & (gap == 3'd7);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      rd_req      <= 2'b00;
      outstanding <= 1'b0;
      data_ready  <= 1'b0;
      gap         <= 3'd7;
      silent_pace <= 3'd0;
      out_valid   <= 1'b0;
      agc_ctrl    <= 4'b0000;
    end else begin
      rd_req      <= rd_req_next;
      outstanding <= request | (outstanding & ~response & ~chain_reset[outstanding_chain]);
      data_ready  <= response | (data_ready & ~out_valid_next);

      if (out_valid_next) begin
        gap <= 3'd0;
      end else if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end

      if (silent_advance) begin
        silent_pace <= 3'd7;
      end else if (silent_pace != 3'd0) begin
        silent_pace <= silent_pace - 3'd1;
      end

      out_valid <= out_valid_next;
      agc_ctrl  <= {hold, commit};
    end
  end

  // Output data register
  lf_clock_gate out_gate (
    .clk     (clk),
    .enable  (response),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {request_tag, rd_data[outstanding_chain]};
  end

endmodule
