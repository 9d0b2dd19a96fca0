// Faulty top for the four-state check's own test: cfg_ack and out_data
// never load a known value
module landfall_mpl (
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= rst_n && count == 5'd0;
    out_data  <= out_data;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_ack <= cfg_ack;
  end

  assign cfg_rdata = '0;
  assign agc_ctrl  = '0;
  assign scan_out  = '0;

endmodule
