// Fabric channel: broadcast acceptance and the four-phase quiesce handshake.
module tlb_fabric_if
  import tlb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_enable,
  input  logic        init_active,

  // FABRIC PINS
  input  logic        fab_bcast_valid,
  output logic        fab_bcast_ready,
  input  logic [1:0]  fab_bcast_kind,
  input  logic [39:0] fab_bcast_origin,
  input  logic [51:0] fab_bcast_vpage,
  output logic        fab_quiesce_req,
  input  logic        fab_quiesce_ack,

  // PURGE
  output logic        purge_request,     // the acknowledge has risen, purge and release
  output logic        quiesced,          // from the registered acknowledge to the release
  output logic [1:0]  purge_kind,
  output logic [39:0] purge_origin,
  output logic [51:0] purge_vpage,
  input  logic        purge_done
);

  typedef enum logic [1:0] {
    IDLE,
    REQUESTED,
    PURGING,
    RELEASED
  } state_t;

  state_t state;
  logic   accept;
  logic   acknowledge;

  assign accept = fab_bcast_valid & fab_bcast_ready & port_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= fab_quiesce_ack;
    end
  end

  // The broadcast registers load whenever the channel is ready, so the valid pin drives no enables.
  // A copy of the ready register drives them, which keeps that load off the ready output.
  logic load;

  always_ff @(posedge clk) begin
    if (load) begin
      purge_kind <= fab_bcast_kind;
      purge_origin <= fab_bcast_origin;
      purge_vpage <= fab_bcast_vpage;
    end
  end

  // HANDSHAKE
  // A broadcast of kind 3 is taken and dropped without a quiesce.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      fab_bcast_ready <= 1'b0;
      load <= 1'b0;
      fab_quiesce_req <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (accept && fab_bcast_kind != 2'd3) begin
            state <= REQUESTED;
            fab_quiesce_req <= 1'b1;
          end
        end
        REQUESTED: begin
          if (acknowledge) begin
            state <= PURGING;
          end
        end
        PURGING: begin
          if (purge_done) begin
            state <= RELEASED;
            fab_quiesce_req <= 1'b0;
          end
        end
        RELEASED: begin
          if (!acknowledge) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      // The acknowledge of an earlier handshake can still be high after a reset, so IDLE waits
      // for it to fall too.
      fab_bcast_ready <= (state == IDLE) & !accept & !acknowledge & !init_active
                         | (state == RELEASED) & !acknowledge & !init_active;
      load <= (state == IDLE) & !accept & !acknowledge & !init_active
              | (state == RELEASED) & !acknowledge & !init_active;
    end
  end

  assign purge_request = (state == PURGING);

  // The ports and the walk channel stop on this in the cycle after the acknowledge is registered,
  // before the sweep sequencer has taken over; it crosses the strip without a register for that reason.
  assign quiesced = acknowledge & fab_quiesce_req;

endmodule
