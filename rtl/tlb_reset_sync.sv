// Two-flop synchronizer of the block reset.
module tlb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n_sync
);

  logic [1:0] stage;

  // Assertion is asynchronous so that every ready output falls with rst_n, release is synchronous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_n_sync = stage[1];

endmodule
