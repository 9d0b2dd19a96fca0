// Circular buffer of a chain's last DEPTH decimated samples. The branch reads
// every sample once and in order: as soon as it is written while the branch is
// live, or one sample every 8 cycles while it catches up after a stop. The
// output stream reads by sequence number, and both readers share one
// registered read mux, the branch first.
module lf_history #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [23:0] wr_data,
  input  logic        br_stop,
  input  logic        br_restart,
  input  logic        rd_req,
  input  logic [15:0] rd_seq,
  output logic [15:0] wr_seq,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic [15:0] smp_seq,
  output logic        smp_restart,
  output logic        rd_valid,
  output logic [23:0] rd_data,
  output logic        busy_next,
  output logic        smp_valid_next
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);
  localparam logic [COUNT_WIDTH-1:0] LAG_LIMIT = COUNT_WIDTH'(DEPTH - 1);

  function automatic logic [POINTER_WIDTH-1:0] next_slot(logic [POINTER_WIDTH-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  (* keep *) logic rst_local;

  logic                     write_clk;
  logic                     position_clk;
  logic                     request_clk;
  logic                     slot_clk;
  logic                     select_clk;
  logic                     data_clk;
  logic                     tag_clk;
  logic [DEPTH-1:0]         entry_clk;
  logic [DEPTH-1:0]         entry_enable;
  logic [23:0]              entry_data [DEPTH];

  logic [POINTER_WIDTH-1:0] write_slot;
  logic [COUNT_WIDTH-1:0]   fill;

  logic [15:0]              branch_seq;
  logic [POINTER_WIDTH-1:0] branch_slot;
  logic [COUNT_WIDTH-1:0]   branch_lag;
  logic [COUNT_WIDTH-1:0]   branch_lag_next;
  logic [2:0]               pace;
  logic [2:0]               pace_next;
  logic                     restart_pending;
  logic                     branch_issue;
  logic                     overrun;
  logic                     branch_advance;
  logic                     position_enable;

  logic [15:0]              request_distance;
  logic [7:0]               stream_distance;
  logic                     stream_far;
  logic [POINTER_WIDTH-1:0] stream_base;
  logic [COUNT_WIDTH-1:0]   stream_fill;
  logic                     stream_requested;
  logic                     stream_waiting;
  logic                     stream_waiting_next;
  logic [POINTER_WIDTH-1:0] stream_slot;
  logic [POINTER_WIDTH:0]   slot_difference;
  logic                     stream_ok;
  logic                     stream_issue;

  logic [POINTER_WIDTH-1:0] read_slot;
  logic                     read_ok;
  logic [15:0]              read_seq;
  logic                     read_restart;
  logic                     select_branch;
  logic                     select_stream;
  logic                     select_branch_next;
  logic                     select_stream_next;
  logic [23:0]              read_data;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Writer and fill count
  lf_clock_gate write_gate (
    .clk     (clk),
    .enable  (wr_valid | rst_local),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst_local) begin
      write_slot <= '0;
      wr_seq     <= '0;
      fill       <= '0;
    end else begin
      write_slot <= next_slot(write_slot);
      wr_seq     <= wr_seq + 16'd1;
      fill       <= (fill == FULL) ? FULL : fill + 1'b1;
    end
  end

  // Sample slots, one gate each
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic [23:0] value;

    assign entry_enable[e] = wr_valid & (write_slot == POINTER_WIDTH'(e));

    lf_clock_gate entry_gate (
      .clk     (clk),
      .enable  (entry_enable[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= wr_data;
    end

    assign entry_data[e] = value;
  end

  // Branch delivery
  // The branch lags by at most DEPTH - 1 samples. A write that would overrun
  // its position pushes the position on, so a read never meets a slot that is
  // being rewritten.
  assign branch_issue = (branch_lag != '0) & ~br_stop & (pace == 3'd0) & ~br_restart & ~rst_local;
  assign overrun      = wr_valid & ~branch_issue & (branch_lag == LAG_LIMIT);
  assign branch_advance = branch_issue | overrun;

  always_comb begin
    if (rst_local) begin
      branch_lag_next = '0;
    end else if (br_restart) begin
      branch_lag_next = COUNT_WIDTH'(wr_valid);
    end else if (overrun) begin
      branch_lag_next = branch_lag;
    end else begin
      branch_lag_next = branch_lag + COUNT_WIDTH'(wr_valid) - COUNT_WIDTH'(branch_issue);
    end
  end

  // Every delivery starts the pace, the last one of a catch-up too. A write
  // can land right after a catch-up ends, and the 802.15.4 branch must not
  // see two samples less than 8 cycles apart.
  always_comb begin
    if (rst_local) begin
      pace_next = 3'd0;
    end else if (branch_issue) begin
      pace_next = 3'd7;
    end else if (pace != 3'd0) begin
      pace_next = pace - 3'd1;
    end else begin
      pace_next = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    branch_lag      <= branch_lag_next;
    pace            <= pace_next;
    restart_pending <= ~rst_local & (br_restart | (restart_pending & ~branch_issue));
  end

  assign position_enable = branch_advance | br_restart | rst_local;

  lf_clock_gate position_gate (
    .clk     (clk),
    .enable  (position_enable),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst_local) begin
      branch_seq  <= '0;
      branch_slot <= '0;
    end else if (br_restart) begin
      branch_seq  <= wr_seq;
      branch_slot <= write_slot;
    end else begin
      branch_seq  <= branch_seq + 16'd1;
      branch_slot <= next_slot(branch_slot);
    end
  end

  // Stream request: distance from the writer
  assign request_distance = wr_seq - rd_seq;

  lf_clock_gate request_gate (
    .clk     (clk),
    .enable  (rd_req),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    stream_distance <= request_distance[7:0];
    stream_far      <= request_distance[15:8] != 8'd0;
    stream_base     <= write_slot;
    stream_fill     <= fill;
  end

  // Stream request: slot, and whether it holds the sample
  // A sample at distance DEPTH - 1 or less survives the one write that can
  // fall before the mux reads it.
  assign slot_difference = {1'b0, stream_base} - {1'b0, stream_distance[POINTER_WIDTH-1:0]};

  lf_clock_gate slot_gate (
    .clk     (clk),
    .enable  (stream_requested),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (slot_difference[POINTER_WIDTH]) begin
      stream_slot <= POINTER_WIDTH'(slot_difference + (POINTER_WIDTH + 1)'(DEPTH));
    end else begin
      stream_slot <= slot_difference[POINTER_WIDTH-1:0];
    end
    stream_ok <= ~stream_far
               & (stream_distance != 8'd0)
               & (stream_distance < 8'(DEPTH))
               & ({{(8 - COUNT_WIDTH){1'b0}}, stream_fill} >= stream_distance);
  end

  // Read mux select, branch first
  assign stream_issue        = stream_waiting & ~branch_issue;
  assign stream_waiting_next = ~rst_local & (stream_requested | (stream_waiting & ~stream_issue));
  assign select_branch_next  = branch_issue;
  assign select_stream_next  = stream_issue & ~rst_local;

  always_ff @(posedge clk) begin
    stream_requested <= rd_req & ~rst_local;
    stream_waiting   <= stream_waiting_next;
    select_branch    <= select_branch_next;
    select_stream    <= select_stream_next;
  end

  lf_clock_gate select_gate (
    .clk     (clk),
    .enable  (branch_issue | stream_issue),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (branch_issue) begin
      read_slot <= branch_slot;
      read_ok   <= 1'b1;
    end else begin
      read_slot <= stream_slot;
      read_ok   <= stream_ok;
    end
    read_seq     <= branch_seq;
    read_restart <= restart_pending;
  end

  // Read mux, shared
  // An unreadable stream request returns zero, so an unwritten slot never
  // leaves the buffer.
  lf_clock_gate data_gate (
    .clk     (clk),
    .enable  (select_branch | select_stream),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= read_ok ? entry_data[read_slot] : 24'd0;
  end

  // Branch tag
  lf_clock_gate tag_gate (
    .clk     (clk),
    .enable  (select_branch),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    smp_seq     <= read_seq;
    smp_restart <= read_restart;
  end

  // Output valids
  // A restart drops a branch read in flight, so no sample from the old
  // position follows it.
  assign smp_valid_next = select_branch & ~br_restart & ~rst_local;

  always_ff @(posedge clk) begin
    smp_valid <= smp_valid_next;
    rd_valid  <= select_stream & ~rst_local;
  end

  assign smp_i   = read_data[11:0];
  assign smp_q   = read_data[23:12];
  assign rd_data = read_data;

  // Wake-up
  // Taken from the present lag and pace rather than their next values, for
  // timing. That costs at most one spare edge after the last delivery.
  assign busy_next = (((branch_lag != '0) | wr_valid) & ~br_stop)
                   | (pace != 3'd0)
                   | (rd_req & ~rst_local)
                   | stream_waiting_next
                   | select_branch_next
                   | select_stream_next
                   | smp_valid_next
                   | select_stream;

endmodule
