// Core-side register file. Each writable register has its own clock gate,
// opened by its write strobe or by the local reset, and the read data is
// registered on each read and held until the next one. Writes of the
// increment high halves and of RELEASE give one-cycle pulses, and a chain
// enable that rises restarts its chain for 8 cycles before the chain sees it.
module lf_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic [15:0] acc_rdata,
  input  logic [5:0]  status,
  input  logic [1:0]  evt_commit,
  input  logic [1:0]  evt_fail,
  input  logic [7:0]  frame_skip,
  input  logic [15:0] ble_header,
  input  logic [7:0]  zb_phr,
  output logic        ble_en,
  output logic        zb_en,
  output logic        stream_en,
  output logic        stream_sel,
  output logic        tie_zb,
  output logic [23:0] nco_incr0,
  output logic        nco_load0,
  output logic [23:0] nco_incr1,
  output logic        nco_load1,
  output logic [31:0] ble_aa,
  output logic [7:0]  ble_sync_thr,
  output logic [7:0]  ble_pre_thr,
  output logic [5:0]  ble_chan,
  output logic [7:0]  ble_maxlen,
  output logic [15:0] ble_typemask,
  output logic [13:0] zb_lock_thr,
  output logic [6:0]  zb_len_min,
  output logic [6:0]  zb_len_max,
  output logic        release_pulse,
  output logic [1:0]  chain_restart,
  output logic        busy_next
);

  // Register map
  localparam int REG_COUNT = 18;

  localparam int ADDR_ID           = 'h00;
  localparam int ADDR_CTRL         = 'h01;
  localparam int ADDR_STATUS       = 'h02;
  localparam int ADDR_RELEASE      = 'h03;
  localparam int ADDR_NCO0_LO      = 'h04;
  localparam int ADDR_NCO0_HI      = 'h05;
  localparam int ADDR_NCO1_LO      = 'h06;
  localparam int ADDR_NCO1_HI      = 'h07;
  localparam int ADDR_BLE_AA_LO    = 'h08;
  localparam int ADDR_BLE_AA_HI    = 'h09;
  localparam int ADDR_BLE_THRESH   = 'h0A;
  localparam int ADDR_BLE_CHAN     = 'h0B;
  localparam int ADDR_BLE_MAXLEN   = 'h0C;
  localparam int ADDR_BLE_TYPEMASK = 'h0D;
  localparam int ADDR_ZB_LOCK      = 'h0E;
  localparam int ADDR_ZB_LEN       = 'h0F;
  localparam int ADDR_COMMITS      = 'h10;
  localparam int ADDR_FAILS        = 'h11;
  localparam int ADDR_FRAME_SKIP   = 'h12;
  localparam int ADDR_BLE_HEADER   = 'h13;
  localparam int ADDR_ZB_PHR       = 'h14;

  localparam logic [15:0] ID_VALUE = 16'h4C46;

  // Writable bits and reset values
  function automatic logic [15:0] write_mask(input int address);
    case (address)
      ADDR_CTRL:         return 16'h001F;
      ADDR_NCO0_LO:      return 16'hFFFF;
      ADDR_NCO0_HI:      return 16'h00FF;
      ADDR_NCO1_LO:      return 16'hFFFF;
      ADDR_NCO1_HI:      return 16'h00FF;
      ADDR_BLE_AA_LO:    return 16'hFFFF;
      ADDR_BLE_AA_HI:    return 16'hFFFF;
      ADDR_BLE_THRESH:   return 16'hFFFF;
      ADDR_BLE_CHAN:     return 16'h003F;
      ADDR_BLE_MAXLEN:   return 16'h00FF;
      ADDR_BLE_TYPEMASK: return 16'hFFFF;
      ADDR_ZB_LOCK:      return 16'h3FFF;
      ADDR_ZB_LEN:       return 16'h7F7F;
      default:           return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input int address);
    case (address)
      ADDR_CTRL:         return 16'h0003;
      ADDR_BLE_AA_LO:    return 16'hBED6;
      ADDR_BLE_AA_HI:    return 16'h8E89;
      ADDR_BLE_THRESH:   return 16'h1C88;
      ADDR_BLE_CHAN:     return 16'h0025;
      ADDR_BLE_MAXLEN:   return 16'h0025;
      ADDR_BLE_TYPEMASK: return 16'h007F;
      ADDR_ZB_LOCK:      return 16'h03E8;
      ADDR_ZB_LEN:       return 16'h7F05;
      default:           return 16'h0000;
    endcase
  endfunction

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Write strobes
  logic [REG_COUNT-1:0] write_strobe;

  always_comb begin
    for (int a = 0; a < REG_COUNT; a++) begin
      write_strobe[a] = acc_valid & acc_we & (acc_addr == 8'(a));
    end
  end

  // Writable registers
  logic [15:0] stored [REG_COUNT];

  for (genvar a = 0; a < REG_COUNT; a++) begin : field
    if (write_mask(a) != 16'h0000) begin : writable
      logic        reg_clk;
      logic [15:0] value;

      lf_clock_gate reg_gate (
        .clk     (clk),
        .enable  (write_strobe[a] | rst_local),
        .test_en (scan_en),
        .gclk    (reg_clk)
      );

      always_ff @(posedge reg_clk) begin
        if (rst_local) begin
          value <= reset_value(a);
        end else begin
          value <= acc_wdata & write_mask(a);
        end
      end

      assign stored[a] = value;
    end else begin : fixed
      assign stored[a] = 16'h0000;
    end
  end

  logic [4:0] ctrl;

  assign ctrl         = stored[ADDR_CTRL][4:0];
  assign stream_en    = ctrl[2];
  assign stream_sel   = ctrl[3];
  assign tie_zb       = ctrl[4];
  assign nco_incr0    = {stored[ADDR_NCO0_HI][7:0], stored[ADDR_NCO0_LO]};
  assign nco_incr1    = {stored[ADDR_NCO1_HI][7:0], stored[ADDR_NCO1_LO]};
  assign ble_aa       = {stored[ADDR_BLE_AA_HI], stored[ADDR_BLE_AA_LO]};
  assign ble_sync_thr = stored[ADDR_BLE_THRESH][7:0];
  assign ble_pre_thr  = stored[ADDR_BLE_THRESH][15:8];
  assign ble_chan     = stored[ADDR_BLE_CHAN][5:0];
  assign ble_maxlen   = stored[ADDR_BLE_MAXLEN][7:0];
  assign ble_typemask = stored[ADDR_BLE_TYPEMASK];
  assign zb_lock_thr  = stored[ADDR_ZB_LOCK][13:0];
  assign zb_len_min   = stored[ADDR_ZB_LEN][6:0];
  assign zb_len_max   = stored[ADDR_ZB_LEN][14:8];

  // Event counters
  logic [7:0] commit_count [2];
  logic [7:0] fail_count [2];

  for (genvar c = 0; c < 2; c++) begin : counter
    logic       commit_clk;
    logic       fail_clk;
    logic [7:0] commits;
    logic [7:0] fails;

    lf_clock_gate commit_gate (
      .clk     (clk),
      .enable  (evt_commit[c] | rst_local),
      .test_en (scan_en),
      .gclk    (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      if (rst_local) begin
        commits <= 8'd0;
      end else begin
        commits <= commits + 8'd1;
      end
    end

    assign commit_count[c] = commits;

    lf_clock_gate fail_gate (
      .clk     (clk),
      .enable  (evt_fail[c] | rst_local),
      .test_en (scan_en),
      .gclk    (fail_clk)
    );

    always_ff @(posedge fail_clk) begin
      if (rst_local) begin
        fails <= 8'd0;
      end else begin
        fails <= fails + 8'd1;
      end
    end

    assign fail_count[c] = fails;
  end

  // Pulses and chain restart
  logic       release_next;
  logic [1:0] nco_load_next;
  logic [1:0] enable_next;
  logic [1:0] restart_start;
  logic [1:0] restart_next;
  logic [1:0][2:0] restart_count;
  logic [1:0][2:0] restart_count_next;
  logic [1:0] chain_enable;
  logic       control_clk;

  assign release_next  = write_strobe[ADDR_RELEASE] & acc_wdata[0];
  assign nco_load_next = {write_strobe[ADDR_NCO1_HI], write_strobe[ADDR_NCO0_HI]};
  assign enable_next   = write_strobe[ADDR_CTRL] ? acc_wdata[1:0] : ctrl[1:0];
  assign restart_start = enable_next & ~ctrl[1:0];

  // The count matters only while the restart is held
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      restart_next[c] = restart_start[c] | (chain_restart[c] & (restart_count[c] != 3'd0));
      restart_count_next[c] = restart_start[c] ? 3'd7 : restart_count[c] - 3'd1;
    end
  end

  lf_clock_gate control_gate (
    .clk     (clk),
    .enable  (acc_valid | release_pulse | nco_load0 | nco_load1 | (|chain_restart) | rst_local),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst_local) begin
      release_pulse <= 1'b0;
      nco_load0     <= 1'b0;
      nco_load1     <= 1'b0;
      chain_restart <= 2'b00;
      chain_enable  <= 2'b11;
      restart_count <= '0;
    end else begin
      release_pulse <= release_next;
      nco_load0     <= nco_load_next[0];
      nco_load1     <= nco_load_next[1];
      chain_restart <= restart_next;
      chain_enable  <= enable_next & ~restart_next;
      restart_count <= restart_count_next;
    end
  end

  // The chain sees its enable only after the restart
  assign ble_en = chain_enable[0];
  assign zb_en  = chain_enable[1];

  assign busy_next = release_next | (|nco_load_next) | (|restart_next);

  // Read data
  // The read register has no reset and its gate ignores the local reset, so
  // a read that the core performed before a core reset keeps its data while
  // the register port takes it.
  logic [15:0] read_value;
  logic        rdata_clk;

  always_comb begin
    case (acc_addr)
      8'(ADDR_ID):      read_value = ID_VALUE;
      8'(ADDR_STATUS):  read_value = {10'd0, status};
      8'(ADDR_COMMITS): read_value = {commit_count[1], commit_count[0]};
      8'(ADDR_FAILS):   read_value = {fail_count[1], fail_count[0]};
      8'(ADDR_FRAME_SKIP): read_value = {8'd0, frame_skip};
      8'(ADDR_BLE_HEADER): read_value = ble_header;
      8'(ADDR_ZB_PHR):     read_value = {8'd0, zb_phr};
      default: begin
        if (acc_addr < 8'(REG_COUNT)) begin
          read_value = stored[acc_addr[4:0]];
        end else begin
          read_value = 16'h0000;
        end
      end
    endcase
  end

  lf_clock_gate rdata_gate (
    .clk     (clk),
    .enable  (acc_valid & ~acc_we),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    acc_rdata <= read_value;
  end

endmodule
