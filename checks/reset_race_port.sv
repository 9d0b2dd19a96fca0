// Register port with both reset synchronizers, connected as in landfall_mpl
module reset_race_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic [15:0] acc_rdata
);

  logic cfg_reset;
  logic core_reset;
  logic access_next;

  lf_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_out   (core_reset)
  );

  lf_reset_sync u_reset_sync_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_out   (cfg_reset)
  );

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
    .scan_en        (1'b0),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .core_busy_next (access_next)
  );

endmodule
