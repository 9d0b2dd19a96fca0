// Radix-4 Booth product of a 12-bit multiplier, given as six encoded digits, and a 13-bit multiple,
// left as a carry-save pair. The caller also supplies the negated multiple, so every digit selects a
// ready multiple and no row needs a carry-in. Six rows reduce to two in three levels of full adders,
// and sum + carry equals the product modulo 2^25.
module lf_ble_multiplier (
  input  logic [17:0] digits,
  input  logic [12:0] multiple,
  input  logic [12:0] multiple_negated,
  output logic [24:0] sum,
  output logic [24:0] carry
);

  logic [12:0] selected [6];
  logic [13:0] partial [6];
  logic [24:0] row [6];

  logic [24:0] first_sum [2];
  logic [24:0] first_carry [2];
  logic [24:0] second_sum;
  logic [24:0] second_carry;

  // partial products, digit k is {negative, one, two} at bits 3k + 2 .. 3k
  // Each row's sign extension is replaced by an inverted sign bit, and the constants that this
  // leaves sit in the unused bits just above each row (the "s s ~s" and "~s 1" patterns).
  for (genvar k = 0; k < 6; k++) begin : digit_row
    assign selected[k] = digits[3 * k + 2] ? multiple_negated : multiple;
    assign partial[k] = ({14{digits[3 * k + 1]}} & {selected[k][12], selected[k]}) | ({14{digits[3 * k]}} & {selected[k], 1'b0});
    if (k == 0) begin : first
      assign row[k] = {9'b0, ~partial[k][13], partial[k][13], partial[k][13], partial[k][12:0]};
    end else begin : other
      assign row[k] = {10'b0, 1'b1, ~partial[k][13], partial[k][12:0]} << (2 * k);
    end
  end

  // carry-save reduction
  for (genvar g = 0; g < 2; g++) begin : first_level
    assign first_sum[g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
    assign first_carry[g] = ((row[3 * g] & row[3 * g + 1]) | (row[3 * g] & row[3 * g + 2]) | (row[3 * g + 1] & row[3 * g + 2])) << 1;
  end

  assign second_sum = first_sum[0] ^ first_carry[0] ^ first_sum[1];
  assign second_carry = ((first_sum[0] & first_carry[0]) | (first_sum[0] & first_sum[1]) | (first_carry[0] & first_sum[1])) << 1;
  assign sum = second_sum ^ second_carry ^ first_carry[1];
  assign carry = ((second_sum & second_carry) | (second_sum & first_carry[1]) | (second_carry & first_carry[1])) << 1;

endmodule
