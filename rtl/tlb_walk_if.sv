// Walk-engine channel: fill packets in, walk requests and counter reports out, way disables.
module tlb_walk_if
  import tlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_enable,

  // FILL PINS
  input  logic             walk_fill_valid,
  output logic             walk_fill_ready,
  input  logic [2:0]       walk_fill_kind,
  input  logic [4:0]       walk_fill_id,
  input  logic [39:0]      walk_fill_frame,
  input  logic [5:0]       walk_fill_page_flags,
  input  logic [39:0]      walk_fill_origin,
  input  logic [5:0]       walk_fill_seg_flags,
  input  logic [11:0]      walk_fill_ways,

  // PACKET TO THE FILL ENGINE
  input  logic             accept_allow,
  output logic             packet_valid,
  output logic [2:0]       packet_kind,
  output logic [4:0]       packet_id,
  output logic [39:0]      packet_frame,
  output logic [5:0]       packet_page_flags,
  output logic [39:0]      packet_origin,
  output logic [5:0]       packet_segment_flags,

  // SETTINGS AND COUNTERS
  output logic [3:0]       upper_disable,
  output logic [WAYS-1:0]  page_disable,
  output logic             counter_read,
  output logic             counter_clear,
  input  logic             report_valid,
  input  logic [47:0]      report_data,
  output logic             report_take,

  // WALK REQUEST PINS
  output logic             walk_req_valid,
  input  logic             walk_req_ready,
  output logic [1:0]       walk_req_kind,
  output logic [4:0]       walk_req_id,
  output logic [3:0]       walk_req_asi,
  output logic [51:0]      walk_req_vpage,
  output logic [47:0]      walk_req_data,

  // WALK OFFER FROM THE MISS QUEUE
  input  logic             walk_hold,        // quiesced, or an origin load is being handled
  input  logic             offer_valid,
  input  logic [4:0]       offer_id,
  input  logic [1:0]       offer_kind,
  input  logic [3:0]       offer_asi,
  input  logic [51:0]      offer_vpage,
  input  logic [47:0]      offer_data,
  output logic             offer_take
);

  // FILL ACCEPTANCE
  // A copy of the ready register loads the packet registers, which keeps that load off the pin.
  // Ready stays low in a cycle in which a walk can be loaded, so an origin load is never taken at
  // the edge that presents a new walk.
  logic accept;
  logic load_packet;
  logic load;
  logic walk_wanted;

  assign accept = walk_fill_valid & walk_fill_ready & port_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_fill_ready <= 1'b0;
      load_packet <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      walk_fill_ready <= accept_allow & !accept & !(walk_wanted & !load);
      load_packet <= accept_allow & !accept & !(walk_wanted & !load);
      packet_valid <= accept;
    end
  end

  // The packet registers load whenever the channel is ready, so the valid pin drives no enables.
  always_ff @(posedge clk) begin
    if (load_packet) begin
      packet_kind <= walk_fill_kind;
      packet_id <= walk_fill_id;
      packet_frame <= walk_fill_frame;
      packet_page_flags <= walk_fill_page_flags;
      packet_origin <= walk_fill_origin;
      packet_segment_flags <= walk_fill_seg_flags;
    end
  end

  // Reads and clears are decoded in the cycle of their acceptance. A read's report waits in the
  // counters' report register until the walk request register is empty; the engine sends at most
  // one counter read whose report it has not yet taken (doc/interface.rst, fill kind 5), so the
  // fill channel never waits for the walk request channel.
  assign counter_read = accept & (walk_fill_kind == FILL_READ);
  assign counter_clear = accept & (walk_fill_kind == FILL_CLEAR);

  // WAY DISABLES
  logic [11:0] packet_ways;

  always_ff @(posedge clk) begin
    if (load_packet) begin
      packet_ways <= walk_fill_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_disable <= 4'd0;
      page_disable <= '0;
    end else if (packet_valid && packet_kind == FILL_WAYS) begin
      upper_disable <= packet_ways[3:0];
      page_disable <= packet_ways[4 +: WAYS];
    end
  end

  // WALK REQUEST REGISTER
  // The register loads only while it is empty and the fill channel is closed, so its enable comes
  // from flops alone. No walk is loaded in the cycle after a packet's acceptance, so the fill
  // engine's check sees the walks that were outstanding at the acceptance, and the miss queue sees
  // an origin load first.
  assign walk_wanted = !walk_req_valid & (report_valid | (offer_valid & !walk_hold & !packet_valid));
  assign load = walk_wanted & !walk_fill_ready;
  assign report_take = load & report_valid;
  assign offer_take = load & !report_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_req_valid <= 1'b0;
    end else if (load) begin
      walk_req_valid <= 1'b1;
    end else if (walk_req_ready && port_enable) begin
      walk_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report_take) begin
      walk_req_kind <= WALK_REPORT;
      walk_req_id <= 5'd0;
      walk_req_asi <= 4'd0;
      walk_req_vpage <= 52'd0;
      walk_req_data <= report_data;
    end else if (offer_take) begin
      walk_req_kind <= offer_kind;
      walk_req_id <= offer_id;
      walk_req_asi <= offer_asi;
      walk_req_vpage <= offer_vpage;
      walk_req_data <= offer_data;
    end
  end

  // INVARIANTS
  // A walk is never loaded at the edge that takes a fill packet.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(load && accept));

endmodule
