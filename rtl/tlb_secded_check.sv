// SEC-DED check and correction of one page word.
module tlb_secded_check
  import tlb_pkg::*;
(
  input  logic [63:0] word,
  output logic [56:0] data,           // corrected bits [56:0]
  output logic        corrected,      // a single error outside the valid bit and the link
  output logic        uncorrectable   // a double error, or a single error in the valid bit or the link
);

  logic [6:0]  syndrome;
  logic [56:0] flip;
  logic        odd;
  logic        in_link;

  // SYNDROME
  for (genvar check_bit = 0; check_bit < 7; check_bit++) begin : g_syndrome
    localparam logic [56:0] ROW = secded_row(check_bit);
    assign syndrome[check_bit] = ^(word[56:0] & ROW) ^ word[57 + check_bit];
  end

  // DECODE
  for (genvar data_bit = 0; data_bit < 57; data_bit++) begin : g_decode
    localparam logic [6:0] COLUMN = SECDED_COLUMNS[data_bit];
    assign flip[data_bit] = (syndrome == COLUMN);
  end

  assign odd = ^syndrome;
  assign in_link = |flip[10:0];
  assign data = word[56:0] ^ flip;
  assign corrected = odd & !in_link;
  assign uncorrectable = (!odd & (syndrome != 7'd0)) | in_link;

endmodule
