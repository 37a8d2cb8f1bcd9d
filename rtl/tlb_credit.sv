// Count of accepted requests without a response, which keeps a miss-queue entry for each of them.
module tlb_credit (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] accepted,    // per port, a request was taken at the last edge
  input  logic [1:0] responded,   // per port, a response is on the port
  output logic       credit_ok
);

  logic [5:0] credit;
  logic [5:0] credit_next;

  assign credit_next = credit + {5'd0, accepted[0]} + {5'd0, accepted[1]}
                       - {5'd0, responded[0]} - {5'd0, responded[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 6'd0;
    end else begin
      credit <= credit_next;
    end
  end

  // Up to four more requests are taken before the ports see this limit: two at the next edge and two
  // at the one after.
  assign credit_ok = (credit_next <= 6'd28);

endmodule
