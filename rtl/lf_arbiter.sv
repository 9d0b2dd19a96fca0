// Commits the front end to the first hit made while nothing is committed and
// follows the winner's header check. The loser runs on until the winner's
// check is within DEPTH - 8 samples of its read position, and then stops with
// its state held. A failed check lets it resume and its held hit commit at
// once, streamed from its oldest sample still in the history, while a passed
// frame, a RELEASE or a disabled winner ends the commit and restarts the loser
// on live samples.
module lf_arbiter #(
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       chain_enable,
  input  logic [1:0]       chain_reset,
  input  logic             tie_zb,
  input  logic             release_pulse,
  input  logic [1:0]       hit,
  input  logic [1:0][15:0] hit_seq,
  input  logic [1:0]       check_done,
  input  logic [1:0]       check_pass,
  input  logic [1:0][7:0]  check_len,
  input  logic [1:0]       hold,
  input  logic [1:0][15:0] wr_seq,
  input  logic [1:0]       smp_valid,
  input  logic [1:0]       smp_restart,
  input  logic [1:0][15:0] smp_seq,
  output logic [1:0]       br_stop,
  output logic [1:0]       br_restart,
  output logic [1:0]       br_restart_next,
  output logic [1:0]       commit,
  output logic [1:0]       hit_ignored,
  output logic [5:0]       status,
  output logic [1:0]       evt_commit,
  output logic [1:0]       evt_fail,
  output logic             evt_next,
  output logic             stream_commit,
  output logic             stream_chain,
  output logic [15:0]      stream_start_seq,
  output logic [7:0]       stream_skip,
  output logic             stream_pass,
  output logic [14:0]      stream_frame_length,
  output logic             stream_fail,
  output logic             stream_release
);

  // Loser stop: winner's samples since the hit, less the loser's backlog
  localparam logic signed [16:0] STOP_BLE = 17'(63 + 8 - DEPTH);
  localparam logic signed [16:0] STOP_ZIGBEE = 17'(128 + 8 - DEPTH);

  // Held hit: oldest sample kept for the stream, and the skipped samples
  // that each protocol's header or PHR can cover
  localparam logic [15:0] OLDEST_DISTANCE = 16'(DEPTH - 2);
  localparam logic [15:0] KEEP_BLE = 16'(DEPTH - 2 + 64);
  localparam logic [15:0] KEEP_ZIGBEE = 16'(DEPTH - 2 + 128);

  // Winner's check sample: the last of the BLE header, or the 802.15.4 PHR
  localparam logic [15:0] CHECK_BLE = 16'd63;
  localparam logic [15:0] CHECK_ZIGBEE = 16'd128;

  (* keep *) logic rst_local;

  logic        committed;
  logic        winner;
  logic        decided;
  logic        passed;
  logic        held_valid;
  logic        held_passed;
  logic        switch_pass;
  logic        stop_latched;
  logic        writers_valid;
  logic        age_valid;
  logic        margin_valid;
  logic        held_seen;
  logic        held_age_valid;
  logic        check_taken;
  logic        frame_due;
  logic [1:0]  restart_wait;
  logic [1:0]  restart_settle;

  logic [15:0] hit_sample;
  logic [15:0] held_sample;
  logic [14:0] frame_length;
  logic [15:0] age;
  logic [15:0] lag;
  logic [15:0] winner_writer;
  logic [15:0] loser_writer;
  logic [15:0] loser_next;
  logic [15:0] loser_written;
  logic [15:0] check_seq;
  logic [16:0] margin;
  logic [15:0] held_age;
  logic [15:0] held_oldest;
  logic [7:0]  commit_skip;
  logic [1:0][15:0] next_seq;

  logic        commit_clk;
  logic        held_clk;
  logic        oldest_clk;
  logic        length_clk;
  logic        track_clk;
  logic        written_clk;
  logic [1:0]  position_clk;

  logic        loser;
  logic [1:0]  hit_live;
  logic        verdict;
  logic        fail;
  logic        pass;
  logic        disabled;
  logic        released;
  logic        frame_done;
  logic        end_restart;
  logic        end_resume;
  logic        continuing;
  logic        held_now;
  logic [15:0] held_now_seq;
  logic        held_fresh;
  logic        held_keep;
  logic        held_verdict;
  logic        held_fail;
  logic        held_pass;
  logic        held_decided;
  logic        check_take;
  logic [7:0]  take_skip;
  logic        length_chain;
  logic        switch_to_loser;
  logic        drop_stale;
  logic [1:0]  candidate;
  logic        fresh_commit;
  logic        fresh_chain;
  logic        fresh_tie;
  logic        take_commit;
  logic        take_chain;
  logic [15:0] take_seq;
  logic        hold_take;
  logic        held_load;
  logic [15:0] held_load_seq;
  logic        stop_due;
  logic [14:0] length_ble;
  logic [14:0] length_zigbee;

  logic        committed_next;
  logic        winner_next;
  logic        decided_next;
  logic        passed_next;
  logic        held_valid_next;
  logic        held_passed_next;
  logic        stop_latched_next;
  logic [1:0]  evt_commit_next;
  logic [1:0]  evt_fail_next;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Outcome of this cycle
  assign loser    = ~winner;
  assign hit_live = hit & chain_enable & ~hit_ignored;

  assign disabled   = committed & ~chain_enable[winner];
  assign released   = committed & release_pulse;
  assign verdict    = committed & ~decided & check_done[winner];
  assign fail       = verdict & ~check_pass[winner];
  assign pass       = verdict & check_pass[winner];
  assign frame_done = committed & passed & frame_due;

  assign end_restart = disabled | released | frame_done;
  assign end_resume  = fail & ~end_restart;
  assign continuing  = committed & ~end_restart & ~end_resume;

  // Held hit's own check
  // The loser runs on after its hit, so a BLE hit can decide its header
  // before the winner does. A failure drops the hit and a pass is kept.
  assign held_verdict = committed & held_valid & check_done[loser];
  assign held_fail    = held_verdict & ~check_pass[loser];
  assign held_pass    = held_verdict & check_pass[loser];
  assign held_decided = held_passed | held_pass;

  // Winner's check sample
  // A held hit's skipped samples count from the loser's writes at the moment
  // the winner's branch takes its check sample. The verdict comes 20 to 30
  // cycles later, and a loser sample written in between must not count.
  assign check_take = writers_valid & smp_valid[winner] & (smp_seq[winner] == check_seq);

  // Held hit, including one made in this cycle
  // The stream starts at the held sample or, if that is gone, at the sample
  // DEPTH - 2 behind the loser's write count at the winner's check sample.
  // One more write can fall before the stream reads it, and it still
  // survives that.
  assign held_now     = (held_valid | hit_live[loser]) & chain_enable[loser] & ~held_fail;
  assign held_now_seq = held_valid ? held_sample : hit_seq[loser];
  assign held_fresh   = ~(held_valid & held_age_valid & (held_age > OLDEST_DISTANCE));
  assign held_keep    = ~(held_valid & held_age_valid & (held_age > (loser ? KEEP_ZIGBEE : KEEP_BLE)));
  assign take_skip    = held_fresh ? 8'd0 : held_oldest[7:0] - held_sample[7:0];

  assign switch_to_loser = end_resume & held_now & held_keep;
  assign drop_stale      = end_resume & held_now & ~held_keep;

  // Fresh commit
  // When a commit ends in this cycle, only the old winner's hit may commit,
  // because the loser is either switched to or restarted.
  always_comb begin
    if (!committed) begin
      candidate = hit_live;
    end else if (end_restart || (end_resume && !switch_to_loser)) begin
      candidate = 2'b00;
      candidate[winner] = hit_live[winner];
    end else begin
      candidate = 2'b00;
    end
  end

  assign fresh_commit = |candidate;
  assign fresh_tie    = &candidate;
  assign fresh_chain  = fresh_tie ? tie_zb : candidate[1];

  assign take_commit = switch_to_loser | fresh_commit;
  assign take_chain  = switch_to_loser ? loser : fresh_chain;
  assign take_seq    = switch_to_loser ? held_now_seq : hit_seq[fresh_chain];

  // A loser hit is held only while the check is open
  assign hold_take = continuing & ~held_valid & hit_live[loser] & chain_enable[loser] & ~decided & ~verdict;

  assign held_load     = hold_take | fresh_tie;
  assign held_load_seq = fresh_tie ? hit_seq[~fresh_chain] : hit_seq[loser];

  // Loser stop
  assign stop_due = margin_valid & ($signed(margin) >= (winner ? STOP_ZIGBEE : STOP_BLE));

  // Next state
  always_comb begin
    committed_next    = take_commit | continuing;
    winner_next       = take_commit ? take_chain : winner;
    decided_next      = (switch_to_loser & held_decided) | (continuing & (decided | verdict));
    passed_next       = (switch_to_loser & held_decided) | (continuing & (passed | pass));
    held_valid_next   = take_commit ? fresh_tie
                                    : continuing & (held_valid | hold_take) & chain_enable[loser] & ~held_fail;
    held_passed_next  = ~take_commit & continuing & held_valid & chain_enable[loser] & held_decided;
    stop_latched_next = continuing & (stop_latched | stop_due | pass);

    for (int c = 0; c < 2; c++) begin
      br_restart_next[c] = committed & (loser == 1'(c)) & (end_restart | drop_stale);
      evt_commit_next[c] = take_commit & (take_chain == 1'(c));
      evt_fail_next[c]   = end_resume & (winner == 1'(c));
    end
  end

  assign evt_next = (|evt_commit_next) | (|evt_fail_next);

  // Control state
  // The loser's stop follows the state one cycle later, which keeps it off
  // the hit-to-commit path. A sample already on its way to the loser still
  // arrives and is taken in order.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      committed      <= 1'b0;
      winner         <= 1'b0;
      decided        <= 1'b0;
      passed         <= 1'b0;
      held_valid     <= 1'b0;
      held_passed    <= 1'b0;
      switch_pass    <= 1'b0;
      stop_latched   <= 1'b0;
      writers_valid  <= 1'b0;
      age_valid      <= 1'b0;
      margin_valid   <= 1'b0;
      held_seen      <= 1'b0;
      held_age_valid <= 1'b0;
      check_taken    <= 1'b0;
      frame_due      <= 1'b0;
      br_stop        <= 2'b00;
      br_restart     <= 2'b00;
      evt_commit     <= 2'b00;
      evt_fail       <= 2'b00;
      stream_pass    <= 1'b0;
      stream_release <= 1'b0;
    end else begin
      committed      <= committed_next;
      winner         <= winner_next;
      decided        <= decided_next;
      passed         <= passed_next;
      held_valid     <= held_valid_next;
      held_passed    <= held_passed_next;
      switch_pass    <= switch_to_loser & held_decided;
      stop_latched   <= stop_latched_next;
      writers_valid  <= committed & ~take_commit;
      age_valid      <= writers_valid & committed & ~take_commit;
      margin_valid   <= age_valid & committed & ~take_commit;
      held_seen      <= held_valid & held_valid_next & ~take_commit;
      held_age_valid <= held_seen & held_valid & held_valid_next & ~take_commit;
      check_taken    <= continuing & (check_taken | check_take);
      frame_due      <= continuing & passed & age_valid & (age >= {1'b0, frame_length});
      br_stop        <= {2{committed & (stop_latched | passed)}} & {loser, winner};
      br_restart     <= br_restart_next;
      evt_commit     <= evt_commit_next;
      evt_fail       <= evt_fail_next;
      stream_pass    <= (pass & continuing) | switch_pass;
      stream_release <= released;
    end
  end

  // Restarted branches
  // A restarted branch may still finish a sample from its old position. Its
  // hits count again once a sample after the restart sample has reached it.
  for (genvar c = 0; c < 2; c++) begin : restart_track
    always_ff @(posedge clk) begin
      if (rst_local || chain_reset[c]) begin
        restart_wait[c]   <= 1'b0;
        restart_settle[c] <= 1'b0;
      end else if (br_restart_next[c]) begin
        restart_wait[c]   <= 1'b1;
        restart_settle[c] <= 1'b0;
      end else if (smp_valid[c]) begin
        restart_wait[c]   <= restart_wait[c] & ~smp_restart[c];
        restart_settle[c] <= restart_wait[c] & smp_restart[c];
      end
    end
  end

  assign hit_ignored = restart_wait | restart_settle;

  // Hit sample and skipped samples of the commit
  lf_clock_gate commit_gate (
    .clk     (clk),
    .enable  (take_commit | rst_local),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    hit_sample <= take_seq;
    if (rst_local) begin
      commit_skip <= 8'd0;
    end else begin
      commit_skip <= switch_to_loser ? take_skip : 8'd0;
    end
  end

  // Held hit sample
  lf_clock_gate held_gate (
    .clk     (clk),
    .enable  (held_load),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sample <= held_load_seq;
  end

  // Frame length after a pass, the winner's or the held hit's
  // A winner's pass drops the held hit, so the two share one register.
  assign length_ble    = {2'b00, check_len[0], 5'b00000} + 15'd160;
  assign length_zigbee = {check_len[1][6:0] + 8'd1, 7'b0000000};
  assign length_chain  = pass ? winner : loser;

  lf_clock_gate length_gate (
    .clk     (clk),
    .enable  (pass | held_pass),
    .test_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk) begin
    frame_length <= length_chain ? length_zigbee : length_ble;
  end

  // Winner's age, loser's backlog and the held hit's age
  // The writers are selected one cycle ahead of the subtractions, so no
  // chain select sits in front of a carry chain.
  lf_clock_gate track_gate (
    .clk     (clk),
    .enable  (committed),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk) begin
    winner_writer <= wr_seq[winner];
    loser_writer  <= wr_seq[loser];
    loser_next    <= next_seq[loser];
    age           <= winner_writer - hit_sample;
    lag           <= loser_writer - loser_next;
    margin        <= {1'b0, age} - {1'b0, lag};
    held_age      <= loser_written - held_sample;
    check_seq     <= hit_sample + (winner ? CHECK_ZIGBEE : CHECK_BLE);
  end

  // Loser's writes up to the winner's check sample
  lf_clock_gate written_gate (
    .clk     (clk),
    .enable  (committed & ~check_taken),
    .test_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    loser_written <= wr_seq[loser];
  end

  // Oldest sample for a held hit's stream
  // It stands still in the cycle of a commit, so the stream still reads the
  // value that the skip was taken from.
  lf_clock_gate oldest_gate (
    .clk     (clk),
    .enable  (held_valid & ~take_commit),
    .test_en (scan_en),
    .gclk    (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    held_oldest <= loser_written - OLDEST_DISTANCE;
  end

  // Next sample that each branch will take
  for (genvar c = 0; c < 2; c++) begin : position
    logic [15:0] upcoming;

    lf_clock_gate position_gate (
      .clk     (clk),
      .enable  (smp_valid[c] | br_restart[c] | chain_reset[c] | rst_local),
      .test_en (scan_en),
      .gclk    (position_clk[c])
    );

    always_ff @(posedge position_clk[c]) begin
      if (rst_local || chain_reset[c]) begin
        upcoming <= 16'd0;
      end else if (br_restart[c]) begin
        upcoming <= wr_seq[c];
      end else begin
        upcoming <= smp_seq[c] + 16'd1;
      end
    end

    assign next_seq[c] = upcoming;
  end

  // Outputs
  assign commit = {committed & winner, committed & ~winner};
  assign status = {hold[1], hold[0], held_valid, passed, committed & winner, committed};

  assign stream_commit       = |evt_commit;
  assign stream_chain        = winner;
  assign stream_start_seq    = (commit_skip != 8'd0) ? held_oldest : hit_sample;
  assign stream_skip         = commit_skip;
  assign stream_frame_length = frame_length;
  assign stream_fail         = |evt_fail;

endmodule
