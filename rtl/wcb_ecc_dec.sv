module wcb_ecc_dec
  import wcb_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic [7:0]  syndrome,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  expected;
  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  wcb_ecc_enc u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // column match
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      data_hit[column] = (syndrome == ECC_COLUMNS[column]);
    end
    for (int row = 0; row < 8; row++) begin
      check_hit[row] = (syndrome == 8'(1 << row));
    end
  end

  assign corrected = data ^ data_hit;
  assign single_error = (|data_hit) | (|check_hit);

  // even weight, or an odd pattern that no column uses
  assign double_error = (|syndrome) & ~single_error;

endmodule
