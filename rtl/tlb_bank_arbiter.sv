// Page-bank arbitration between the two lookup ports, kept identically beside each port and bank.
module tlb_bank_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] head_valid,   // per port, request at the head of its input buffer
  input  logic [1:0] head_bank,    // per port, VA[12]
  output logic [1:0] grant
);

  logic       favored;             // port that lost the last conflict
  logic       conflict;

  assign conflict = head_valid[0] & head_valid[1] & (head_bank[0] == head_bank[1]);

  assign grant[0] = head_valid[0] & (!conflict | !favored);
  assign grant[1] = head_valid[1] & (!conflict | favored);

  // After reset the operand port wins the first conflict.
  always_ff @(posedge clk) begin
    if (reset) begin
      favored <= 1'b1;
    end else if (conflict) begin
      favored <= !favored;
    end
  end

endmodule
