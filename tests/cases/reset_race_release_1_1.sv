// Register port of release 1.1 for the reset race check's own test: the hold gate and req_level take the asynchronous cfg_rst at one edge
// Register port crossing from cfg_clk to the core clock. The cfg_clk side
// registers each request, holds address and data, and raises a request level
// that the core synchronizes. The core performs the access once and answers
// with an acknowledge level, which the cfg_clk side synchronizes back before
// it raises cfg_ack and takes the read data.
module lf_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic [15:0] acc_rdata,
  output logic        core_busy_next
);

  logic req_level;
  logic ack_level;
  logic ack_sync;
  logic req_sync;
  logic start;
  logic capture;
  logic hold_clk;
  logic rdata_clk;

  // Request start and read data capture
  assign start   = cfg_req & ~req_level & ~cfg_ack & ~ack_sync & ~cfg_rst;
  assign capture = req_level & ack_sync & ~acc_we;

  // Held request word
  // The gate opens only on a start, not on cfg_rst, because the core may
  // still be reading the word during a cfg_clk reset.
  lf_clock_gate hold_gate (
    .clk     (cfg_clk),
    .enable  (start),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    acc_we    <= cfg_we;
    acc_addr  <= cfg_addr;
    acc_wdata <= cfg_wdata;
  end

  // cfg_clk handshake
  // req_level falls as soon as the acknowledge is seen, so the core never
  // serves one request twice. cfg_ack then waits for both cfg_req and the
  // acknowledge level to fall.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_level <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      req_level <= start | (req_level & ~ack_sync);
      cfg_ack   <= (req_level & ack_sync) | (cfg_ack & (cfg_req | ack_sync));
    end
  end

  lf_sync #(.WIDTH(1)) ack_synchronizer (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // Read data
  lf_clock_gate rdata_gate (
    .clk     (cfg_clk),
    .enable  (capture),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= acc_rdata;
  end

  // Core side handshake
  // The request synchronizer and the acknowledge have no reset, so that an
  // access the core performed before a core reset is acknowledged and not
  // repeated. The acknowledge clears once the request level falls.
  lf_sync #(.WIDTH(1)) req_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (req_level),
    .q   (req_sync)
  );

  assign core_busy_next = req_sync & ~ack_level & ~acc_valid & ~rst;

  always_ff @(posedge clk) begin
    acc_valid <= core_busy_next;
    ack_level <= acc_valid | (ack_level & req_sync);
  end

endmodule
