// Symbol decision over the 8 rotations of a despread. Rotation r gives the
// direct score of symbol r and the conjugate score of symbol r + 8; each kind
// keeps its running best, taking a later rotation only when it scores higher,
// and the last step picks direct over conjugate unless the conjugate is
// higher, so ties go to the lower symbol number.
module lf_zigbee_despreader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        score_valid,
  input  logic [10:0] direct_score,
  input  logic [10:0] conjugate_score,
  output logic        symbol_valid,
  output logic [3:0]  symbol,
  output logic        busy_next
);

  logic [2:0] rotation;
  logic decide;

  // Rotation count and decision
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      rotation     <= 3'd0;
      decide       <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      if (score_valid) begin
        rotation <= rotation + 3'd1;
      end
      decide       <= score_valid & (rotation == 3'd7);
      symbol_valid <= decide;
    end
  end

  assign busy_next = ~flush & ((score_valid & (rotation == 3'd7)) | decide);

  // Running best of each kind
  logic [10:0] best_direct;
  logic [10:0] best_conjugate;
  logic [2:0] best_direct_rotation;
  logic [2:0] best_conjugate_rotation;
  logic take_direct;
  logic take_conjugate;
  logic best_direct_clk;
  logic best_conjugate_clk;

  assign take_direct    = score_valid & ((rotation == 3'd0) | (direct_score > best_direct));
  assign take_conjugate = score_valid & ((rotation == 3'd0) | (conjugate_score > best_conjugate));

  lf_clock_gate best_direct_gate (
    .clk     (clk),
    .enable  (take_direct | rst),
    .test_en (scan_en),
    .gclk    (best_direct_clk)
  );

  lf_clock_gate best_conjugate_gate (
    .clk     (clk),
    .enable  (take_conjugate | rst),
    .test_en (scan_en),
    .gclk    (best_conjugate_clk)
  );

  always_ff @(posedge best_direct_clk) begin
    best_direct          <= direct_score;
    best_direct_rotation <= rotation;
  end

  always_ff @(posedge best_conjugate_clk) begin
    best_conjugate          <= conjugate_score;
    best_conjugate_rotation <= rotation;
  end

  // Symbol
  logic symbol_clk;

  lf_clock_gate symbol_gate (
    .clk     (clk),
    .enable  (decide | rst),
    .test_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (best_direct >= best_conjugate) begin
      symbol <= {1'b0, best_direct_rotation};
    end else begin
      symbol <= {1'b1, best_conjugate_rotation};
    end
  end

endmodule
