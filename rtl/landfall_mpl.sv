// Landfall-MPL: concurrent BLE and 802.15.4 receive listener. One ADC stream
// feeds two chains, each a downconverter, a channel filter and a history, and
// chain 0 drives the BLE branch and chain 1 the 802.15.4 branch. The arbiter
// commits the output stream to the first frame found. Every unit below the
// clock entry gets its clock from one gate there, opened only for its work.
module landfall_mpl #(
  parameter int HISTORY_DEPTH = 64
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic [3:0]  agc_ctrl,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The scan step connects the chains.
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Gated units at the clock entry
  localparam int UNIT_DOWNCONVERTER0 = 0;
  localparam int UNIT_DOWNCONVERTER1 = 1;
  localparam int UNIT_FILTER0 = 2;
  localparam int UNIT_FILTER1 = 3;
  localparam int UNIT_HISTORY0 = 4;
  localparam int UNIT_HISTORY1 = 5;
  localparam int UNIT_BLE = 6;
  localparam int UNIT_ZIGBEE = 7;
  localparam int UNIT_REGFILE = 8;
  localparam int UNITS = 9;

  logic             core_reset;
  logic             cfg_reset;
  logic [1:0]       chain_reset;

  logic [UNITS-1:0] unit_wake;
  logic [UNITS-1:0] unit_clk;

  // Register access
  logic             acc_valid;
  logic             acc_we;
  logic [7:0]       acc_addr;
  logic [15:0]      acc_wdata;
  logic [15:0]      acc_rdata;
  logic             access_next;

  // Register fields
  logic             ble_en;
  logic             zb_en;
  logic             stream_en;
  logic             stream_sel;
  logic             tie_zb;
  logic [23:0]      nco_incr0;
  logic             nco_load0;
  logic [23:0]      nco_incr1;
  logic             nco_load1;
  logic [31:0]      ble_aa;
  logic [7:0]       ble_sync_thr;
  logic [7:0]       ble_pre_thr;
  logic [5:0]       ble_chan;
  logic [7:0]       ble_maxlen;
  logic [15:0]      ble_typemask;
  logic [13:0]      zb_lock_thr;
  logic [6:0]       zb_len_min;
  logic [6:0]       zb_len_max;
  logic             release_pulse;
  logic [1:0]       chain_restart;
  logic             regfile_busy_next;
  logic [1:0]       chain_enable;

  // ADC samples
  logic [9:0]       sample_i;
  logic [9:0]       sample_q;
  logic [1:0]       sample_valid;
  logic [1:0]       sample_valid_next;

  // Chains
  logic [1:0]       mixer_valid;
  logic [1:0][11:0] mixer_i;
  logic [1:0][11:0] mixer_q;
  logic [1:0]       mixer_valid_next;
  logic [1:0]       downconverter_busy_next;
  logic [1:0]       filter_valid;
  logic [1:0][11:0] filter_i;
  logic [1:0][11:0] filter_q;
  logic [1:0]       filter_valid_next;
  logic [1:0]       filter_busy_next;
  logic [1:0][15:0] wr_seq;
  logic [1:0]       smp_valid;
  logic [1:0][11:0] smp_i;
  logic [1:0][11:0] smp_q;
  logic [1:0][15:0] smp_seq;
  logic [1:0]       smp_restart;
  logic [1:0]       rd_valid;
  logic [1:0][23:0] rd_data;
  logic [1:0]       history_busy_next;
  logic [1:0]       smp_valid_next;

  // Branches
  logic [1:0]       branch_hit;
  logic [1:0][15:0] hit_seq;
  logic [1:0]       branch_hold;
  logic [1:0]       check_done;
  logic [1:0]       check_pass;
  logic [1:0][7:0]  check_len;
  logic [15:0]      ble_header;
  logic [1:0]       branch_busy_next;

  // Arbiter and output stream
  logic [1:0]       br_stop;
  logic [1:0]       br_restart;
  logic [1:0]       br_restart_next;
  logic [1:0]       commit;
  logic [1:0]       hit_ignored;
  logic [5:0]       status;
  logic [1:0]       evt_commit;
  logic [1:0]       evt_fail;
  logic             evt_next;
  logic             stream_commit;
  logic             stream_chain;
  logic [15:0]      stream_start_seq;
  logic [7:0]       stream_skip;
  logic             stream_pass;
  logic [14:0]      stream_frame_length;
  logic             stream_fail;
  logic             stream_release;
  logic [1:0]       rd_req;
  logic [1:0]       rd_req_next;
  logic [15:0]      rd_seq;

  // Resets
  lf_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_reset)
  );

  lf_reset_sync u_reset_sync_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out   (cfg_reset)
  );

  assign chain_reset = {2{core_reset}} | chain_restart;

  // Clock entry
  // Each enable register takes the unit's busy_next, the valid_next of what
  // feeds it and its reset, so the gate opens for exactly the cycles in
  // which the unit has work. A register access opens both downconverters,
  // because a write of NCOc_HI leaves the regfile as a pulse one cycle later.
  assign unit_wake[UNIT_DOWNCONVERTER0] = downconverter_busy_next[0] | sample_valid_next[0] | acc_valid | chain_reset[0];
  assign unit_wake[UNIT_DOWNCONVERTER1] = downconverter_busy_next[1] | sample_valid_next[1] | acc_valid | chain_reset[1];
  assign unit_wake[UNIT_FILTER0]        = filter_busy_next[0] | mixer_valid_next[0] | chain_reset[0];
  assign unit_wake[UNIT_FILTER1]        = filter_busy_next[1] | mixer_valid_next[1] | chain_reset[1];
  assign unit_wake[UNIT_HISTORY0]       = history_busy_next[0] | filter_valid_next[0] | br_restart_next[0] | rd_req_next[0] | chain_reset[0];
  assign unit_wake[UNIT_HISTORY1]       = history_busy_next[1] | filter_valid_next[1] | br_restart_next[1] | rd_req_next[1] | chain_reset[1];
  assign unit_wake[UNIT_BLE]            = branch_busy_next[0] | smp_valid_next[0] | chain_reset[0];
  assign unit_wake[UNIT_ZIGBEE]         = branch_busy_next[1] | smp_valid_next[1] | chain_reset[1];
  assign unit_wake[UNIT_REGFILE]        = regfile_busy_next | access_next | evt_next | core_reset;

  for (genvar u = 0; u < UNITS; u++) begin : clock_entry
    (* keep *) logic unit_enable;

    always_ff @(posedge clk) begin
      unit_enable <= unit_wake[u];
    end

    lf_clock_gate u_gate (
      .clk     (clk),
      .enable  (unit_enable),
      .test_en (scan_en),
      .gclk    (unit_clk[u])
    );
  end

  // Register port and register file
  lf_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_reset),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .core_busy_next (access_next)
  );

  lf_regfile u_regfile (
    .clk           (unit_clk[UNIT_REGFILE]),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .status        (status),
    .evt_commit    (evt_commit),
    .evt_fail      (evt_fail),
    .frame_skip    (stream_skip),
    .ble_header    (ble_header),
    .zb_phr        (check_len[1]),
    .ble_en        (ble_en),
    .zb_en         (zb_en),
    .stream_en     (stream_en),
    .stream_sel    (stream_sel),
    .tie_zb        (tie_zb),
    .nco_incr0     (nco_incr0),
    .nco_load0     (nco_load0),
    .nco_incr1     (nco_incr1),
    .nco_load1     (nco_load1),
    .ble_aa        (ble_aa),
    .ble_sync_thr  (ble_sync_thr),
    .ble_pre_thr   (ble_pre_thr),
    .ble_chan      (ble_chan),
    .ble_maxlen    (ble_maxlen),
    .ble_typemask  (ble_typemask),
    .zb_lock_thr   (zb_lock_thr),
    .zb_len_min    (zb_len_min),
    .zb_len_max    (zb_len_max),
    .release_pulse (release_pulse),
    .chain_restart (chain_restart),
    .busy_next     (regfile_busy_next)
  );

  assign chain_enable = {zb_en, ble_en};

  // ADC input
  lf_adc_input u_adc_input (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .chain_en       (chain_enable),
    .smp_i          (sample_i),
    .smp_q          (sample_q),
    .smp_valid      (sample_valid),
    .smp_valid_next (sample_valid_next)
  );

  // Chain 0
  lf_downconverter u_downconverter0 (
    .clk            (unit_clk[UNIT_DOWNCONVERTER0]),
    .rst            (chain_reset[0]),
    .scan_en        (scan_en),
    .in_valid       (sample_valid[0]),
    .in_i           (sample_i),
    .in_q           (sample_q),
    .incr_value     (nco_incr0),
    .incr_load      (nco_load0),
    .out_valid      (mixer_valid[0]),
    .out_i          (mixer_i[0]),
    .out_q          (mixer_q[0]),
    .out_valid_next (mixer_valid_next[0]),
    .busy_next      (downconverter_busy_next[0])
  );

  lf_channel_filter u_filter0 (
    .clk            (unit_clk[UNIT_FILTER0]),
    .rst            (chain_reset[0]),
    .scan_en        (scan_en),
    .in_valid       (mixer_valid[0]),
    .in_i           (mixer_i[0]),
    .in_q           (mixer_q[0]),
    .out_valid      (filter_valid[0]),
    .out_i          (filter_i[0]),
    .out_q          (filter_q[0]),
    .out_valid_next (filter_valid_next[0]),
    .busy_next      (filter_busy_next[0])
  );

  lf_history #(
    .DEPTH (HISTORY_DEPTH)
  ) u_history0 (
    .clk            (unit_clk[UNIT_HISTORY0]),
    .rst            (chain_reset[0]),
    .scan_en        (scan_en),
    .wr_valid       (filter_valid[0]),
    .wr_data        ({filter_q[0], filter_i[0]}),
    .br_stop        (br_stop[0]),
    .br_restart     (br_restart[0]),
    .rd_req         (rd_req[0]),
    .rd_seq         (rd_seq),
    .wr_seq         (wr_seq[0]),
    .smp_valid      (smp_valid[0]),
    .smp_i          (smp_i[0]),
    .smp_q          (smp_q[0]),
    .smp_seq        (smp_seq[0]),
    .smp_restart    (smp_restart[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .busy_next      (history_busy_next[0]),
    .smp_valid_next (smp_valid_next[0])
  );

  // Chain 1
  lf_downconverter u_downconverter1 (
    .clk            (unit_clk[UNIT_DOWNCONVERTER1]),
    .rst            (chain_reset[1]),
    .scan_en        (scan_en),
    .in_valid       (sample_valid[1]),
    .in_i           (sample_i),
    .in_q           (sample_q),
    .incr_value     (nco_incr1),
    .incr_load      (nco_load1),
    .out_valid      (mixer_valid[1]),
    .out_i          (mixer_i[1]),
    .out_q          (mixer_q[1]),
    .out_valid_next (mixer_valid_next[1]),
    .busy_next      (downconverter_busy_next[1])
  );

  lf_channel_filter u_filter1 (
    .clk            (unit_clk[UNIT_FILTER1]),
    .rst            (chain_reset[1]),
    .scan_en        (scan_en),
    .in_valid       (mixer_valid[1]),
    .in_i           (mixer_i[1]),
    .in_q           (mixer_q[1]),
    .out_valid      (filter_valid[1]),
    .out_i          (filter_i[1]),
    .out_q          (filter_q[1]),
    .out_valid_next (filter_valid_next[1]),
    .busy_next      (filter_busy_next[1])
  );

  lf_history #(
    .DEPTH (HISTORY_DEPTH)
  ) u_history1 (
    .clk            (unit_clk[UNIT_HISTORY1]),
    .rst            (chain_reset[1]),
    .scan_en        (scan_en),
    .wr_valid       (filter_valid[1]),
    .wr_data        ({filter_q[1], filter_i[1]}),
    .br_stop        (br_stop[1]),
    .br_restart     (br_restart[1]),
    .rd_req         (rd_req[1]),
    .rd_seq         (rd_seq),
    .wr_seq         (wr_seq[1]),
    .smp_valid      (smp_valid[1]),
    .smp_i          (smp_i[1]),
    .smp_q          (smp_q[1]),
    .smp_seq        (smp_seq[1]),
    .smp_restart    (smp_restart[1]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .busy_next      (history_busy_next[1]),
    .smp_valid_next (smp_valid_next[1])
  );

  // Branches
  lf_ble_branch u_ble (
    .clk          (unit_clk[UNIT_BLE]),
    .rst          (chain_reset[0]),
    .scan_en      (scan_en),
    .enable       (chain_enable[0]),
    .smp_valid    (smp_valid[0]),
    .smp_i        (smp_i[0]),
    .smp_q        (smp_q[0]),
    .smp_seq      (smp_seq[0]),
    .smp_restart  (smp_restart[0]),
    .ble_aa       (ble_aa),
    .ble_sync_thr (ble_sync_thr),
    .ble_pre_thr  (ble_pre_thr),
    .ble_chan     (ble_chan),
    .ble_maxlen   (ble_maxlen),
    .ble_typemask (ble_typemask),
    .hit          (branch_hit[0]),
    .hit_seq      (hit_seq[0]),
    .hold         (branch_hold[0]),
    .check_done   (check_done[0]),
    .check_pass   (check_pass[0]),
    .check_len    (check_len[0]),
    .header       (ble_header),
    .busy_next    (branch_busy_next[0])
  );

  lf_zigbee_branch u_zigbee (
    .clk         (unit_clk[UNIT_ZIGBEE]),
    .rst         (chain_reset[1]),
    .scan_en     (scan_en),
    .enable      (chain_enable[1]),
    .smp_valid   (smp_valid[1]),
    .smp_i       (smp_i[1]),
    .smp_q       (smp_q[1]),
    .smp_seq     (smp_seq[1]),
    .smp_restart (smp_restart[1]),
    .zb_lock_thr (zb_lock_thr),
    .zb_len_min  (zb_len_min),
    .zb_len_max  (zb_len_max),
    .hit         (branch_hit[1]),
    .hit_seq     (hit_seq[1]),
    .hold        (branch_hold[1]),
    .check_done  (check_done[1]),
    .check_pass  (check_pass[1]),
    .check_len   (check_len[1]),
    .busy_next   (branch_busy_next[1])
  );

  // Arbiter
  lf_arbiter #(
    .DEPTH (HISTORY_DEPTH)
  ) u_arbiter (
    .clk                 (clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .chain_enable        (chain_enable),
    .chain_reset         (chain_reset),
    .tie_zb              (tie_zb),
    .release_pulse       (release_pulse),
    .hit                 (branch_hit),
    .hit_seq             (hit_seq),
    .check_done          (check_done),
    .check_pass          (check_pass),
    .check_len           (check_len),
    .hold                (branch_hold),
    .wr_seq              (wr_seq),
    .smp_valid           (smp_valid),
    .smp_restart         (smp_restart),
    .smp_seq             (smp_seq),
    .br_stop             (br_stop),
    .br_restart          (br_restart),
    .br_restart_next     (br_restart_next),
    .commit              (commit),
    .hit_ignored         (hit_ignored),
    .status              (status),
    .evt_commit          (evt_commit),
    .evt_fail            (evt_fail),
    .evt_next            (evt_next),
    .stream_commit       (stream_commit),
    .stream_chain        (stream_chain),
    .stream_start_seq    (stream_start_seq),
    .stream_skip         (stream_skip),
    .stream_pass         (stream_pass),
    .stream_frame_length (stream_frame_length),
    .stream_fail         (stream_fail),
    .stream_release      (stream_release)
  );

  // Output stream and AGC
  lf_output_stream u_output_stream (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .chain_enable  (chain_enable),
    .chain_reset   (chain_reset),
    .stream_en     (stream_en),
    .stream_sel    (stream_sel),
    .commit_valid  (stream_commit),
    .commit_chain  (stream_chain),
    .commit_seq    (stream_start_seq),
    .commit_skip   (stream_skip),
    .pass_valid    (stream_pass),
    .frame_length  (stream_frame_length),
    .fail_valid    (stream_fail),
    .release_valid (stream_release),
    .commit        (commit),
    .hold          (branch_hold),
    .wr_seq        (wr_seq),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_req        (rd_req),
    .rd_req_next   (rd_req_next),
    .rd_seq        (rd_seq),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .agc_ctrl      (agc_ctrl)
  );

  // The scan step replaces these ties with the chain ends.
  assign scan_out = 8'h00;

  // Commit within four cycles of a hit made while nothing is committed
  // The bound is written with $past, because the simulators in use accept no
  // cycle delay range in a property.
  assert property (
    @(posedge clk) disable iff (core_reset)
    !$past(|(branch_hit & chain_enable & ~hit_ignored) && !status[0], 4)
    || (|agc_ctrl[1:0])
    || $past(|agc_ctrl[1:0], 1)
    || $past(|agc_ctrl[1:0], 2)
    || $past(|agc_ctrl[1:0], 3)
  );

endmodule
