// Two-entry input buffer of a lookup port with its registered ready.
module tlb_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_enable,     // synchronized reset released
  input  logic        accept_allow,    // credits, holds and initialization
  input  logic        engine_hold,     // a fill bubble is coming or waiting for the heads to clear
  input  logic        response_drop,   // a miss response has waited too long

  // REQUEST PINS
  input  logic        req_valid,
  input  logic [51:0] req_vpage,
  input  logic [3:0]  req_asi,
  input  logic [5:0]  req_tag,
  output logic        req_ready,

  // HEAD OF THE BUFFER
  input  logic        pop,
  output logic        head_valid,
  output logic [51:0] head_vpage,
  output logic [3:0]  head_asi,
  output logic [5:0]  head_tag,
  output logic        spare_valid,
  output logic        accepted         // a request was taken at the last edge
);

  logic        accept;
  logic        spare_next;
  logic [51:0] spare_vpage;
  logic [3:0]  spare_asi;
  logic [5:0]  spare_tag;

  assign accept = req_valid & req_ready & port_enable;

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= accept;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  // BUFFER DATA
  // The data registers load whenever the port is ready, so the request pins drive no enables. A
  // copy of the ready register drives them, which keeps that load off the ready output.
  logic load;

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_vpage <= spare_vpage;
      head_asi <= spare_asi;
      head_tag <= spare_tag;
    end else if (load && (pop || !head_valid)) begin
      head_vpage <= req_vpage;
      head_asi <= req_asi;
      head_tag <= req_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load && head_valid && !pop) begin
      spare_vpage <= req_vpage;
      spare_asi <= req_asi;
      spare_tag <= req_tag;
    end
  end

  // READY
  assign spare_next = spare_valid ? !pop : (head_valid & !pop & accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
      load <= 1'b0;
      accepted <= 1'b0;
    end else begin
      req_ready <= !spare_next & accept_allow & !engine_hold & !response_drop;
      load <= !spare_next & accept_allow & !engine_hold & !response_drop;
      accepted <= accept;
    end
  end

endmodule
