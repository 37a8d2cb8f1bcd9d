// Holds a fill's bubble command until no port head wants the arrays.
module tlb_bubble_slot #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             arrival,        // the command reaches this end of the strip
  input  logic [WIDTH-1:0] arrival_data,
  input  logic [1:0]       head_valid,     // both ports, so every slot decides in the same cycle
  output logic             go,
  output logic [WIDTH-1:0] data,
  output logic             waiting
);

  logic slot_valid;

  // Every copy of the slot sees the same heads and the same arrival cycle, so the copies, the
  // banks and the page-LRU write all act together, and a head is never held by a fill.
  assign go = slot_valid & (head_valid == 2'b00);
  assign waiting = slot_valid & !go;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (arrival) begin
      slot_valid <= 1'b1;
    end else if (go) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      data <= arrival_data;
    end
  end

endmodule
