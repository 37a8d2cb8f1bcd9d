// Register chain that carries a signal across the strip.
module tlb_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit CLEAR = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (CLEAR && reset) begin
      stage[0] <= '0;
    end else begin
      stage[0] <= in;
    end
  end

  for (genvar index = 1; index < DEPTH; index++) begin : g_stage
    always_ff @(posedge clk) begin
      if (CLEAR && reset) begin
        stage[index] <= '0;
      end else begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign out = stage[DEPTH - 1];

endmodule
