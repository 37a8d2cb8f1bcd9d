// Sweep sequencer: initialization, purges, origin-load and replacement sweeps.
module tlb_sweep
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // PURGE FROM THE FABRIC CHANNEL
  input  logic             purge_request,
  input  logic [1:0]       purge_kind,
  input  logic [51:0]      purge_vpage,
  output logic             purge_done,
  input  logic [15:0]      covered,

  // LOCAL SWEEPS FROM THE FILL ENGINE
  input  logic             origin_request,
  input  logic [3:0]       origin_asi,
  input  logic             replace_request,
  input  logic [7:0]       replace_set,
  input  logic [1:0]       replace_way,
  output logic             local_done,
  output logic             purge_pending,
  input  logic             fill_quiet,

  // HOLDS
  output logic             init_active,
  output logic             hold,
  output logic             sweep_busy,
  input  logic             pipe_busy,

  // MISS QUEUE
  output logic             walk_stop,
  output logic             purge_start,
  output logic             demote,

  // UPPER COPIES
  output logic [1:0]       upper_valid,
  output logic             upper_write,
  output logic [1:0][7:0]  upper_set,
  output logic [3:0]       upper_way_write,
  output logic [35:0]      sweep_tag,
  output logic [15:0]      space_mask,
  output logic [15:0]      segment_mask,
  input  logic [1:0]       result_valid,
  input  logic [1:0]       result_bad,

  // MARK VECTOR
  output logic             mark_valid,
  output logic [7:0]       mark_set,
  output logic [3:0]       mark_bits,
  output logic             mark_clear,
  output logic [7:0]       walker_set,       // registered address of the mark read
  input  logic [3:0]       walker_bits,      // registered marks of that set, a cycle later

  // PAGE SWEEP
  output logic             page_start,
  output logic             page_init,
  output logic             page_stop,
  output logic [7:0]       page_first_row,
  output logic [7:0]       page_last_row,
  output logic [1:0]       page_banks,
  input  logic             page_active
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    QUIET,
    COMPOSE,
    DRAIN,
    UPPER,
    TAIL,
    PAGE,
    STOPPING,
    CLEAR
  } state_t;

  // Page-row ranges and upper-invalidation ranges of a sweep.
  localparam logic [1:0] ROWS_ONE  = 2'd0;
  localparam logic [1:0] ROWS_HALF = 2'd1;
  localparam logic [1:0] ROWS_ALL  = 2'd2;
  localparam logic [1:0] SETS_NONE = 2'd0;
  localparam logic [1:0] SETS_ONE  = 2'd1;
  localparam logic [1:0] SETS_ALL  = 2'd2;

  state_t      state;
  logic [7:0]  counter;
  logic [3:0]  wait_count;
  logic        page_started;

  // JOB
  logic        job_purge;
  logic        job_origin;
  logic        job_replace;
  logic        job_page_kind;      // a page broadcast alone, which keeps its segments
  logic        escalate;           // a bad-parity way was marked, so its pages are swept too
  logic        upper_phase;
  logic        upper_all;
  logic [7:0]  job_set;            // the one upper set of a page or segment sweep
  logic [3:0]  job_asi;            // space of an origin-load sweep
  logic [1:0]  rows;
  logic [1:0]  sets;
  logic [8:0]  single_row;         // bank and page set of a page broadcast

  // LATCHED LOCAL REQUESTS
  // A request that is latched by the time a purge is composed is folded into it.
  logic        composed;
  logic        origin_pending;
  logic [3:0]  pending_asi;
  logic        replace_pending;
  logic [7:0]  pending_set;
  logic [1:0]  pending_way;

  assign composed = (state == COMPOSE) & (wait_count == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      origin_pending <= 1'b0;
      replace_pending <= 1'b0;
    end else begin
      if (origin_request) begin
        origin_pending <= 1'b1;
        pending_asi <= origin_asi;
      end else if ((state == IDLE && !purge_request) || composed) begin
        origin_pending <= 1'b0;
      end
      // A replacement asked for around a purge belongs to a fill that the purge drops.
      if (replace_request && !job_purge && state != QUIET) begin
        replace_pending <= 1'b1;
        pending_set <= replace_set;
        pending_way <= replace_way;
      end else if ((state == IDLE && !purge_request && !origin_pending) || composed) begin
        replace_pending <= 1'b0;
      end
    end
  end

  // SEQUENCE
  logic local_abort;
  logic last_upper;
  logic walker_done;
  logic walker_finished;
  logic walker_read;
  logic walker_valid;

  assign local_abort = purge_request & !job_purge
                       & ((state == DRAIN) | (state == UPPER) | (state == TAIL) | (state == PAGE));
  assign last_upper = upper_all ? (counter == 8'd127) : 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= INIT;
      counter <= 8'd0;
      wait_count <= 4'd0;
      page_started <= 1'b0;
      job_purge <= 1'b0;
      job_origin <= 1'b0;
      job_replace <= 1'b0;
      escalate <= 1'b0;
      rows <= ROWS_ALL;
    end else begin
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      if ((state == UPPER || state == TAIL) && (result_bad & result_valid) != 2'b00) begin
        escalate <= 1'b1;
      end
      unique case (state)
        INIT: begin
          page_started <= 1'b1;
          if (counter != 8'd255) begin
            counter <= counter + 8'd1;
          end else if (page_started && !page_active) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          escalate <= 1'b0;
          counter <= 8'd0;
          wait_count <= 4'd12;
          if (purge_request) begin
            state <= QUIET;
            job_purge <= 1'b1;
          end else if (origin_pending) begin
            state <= DRAIN;
            job_origin <= 1'b1;
            job_asi <= pending_asi;
            space_mask <= 16'd1 << pending_asi;
            segment_mask <= 16'd0;
            upper_phase <= 1'b1;
            upper_all <= 1'b1;
            rows <= ROWS_ALL;
            sets <= SETS_ALL;
            job_page_kind <= 1'b0;
          end else if (replace_pending) begin
            state <= DRAIN;
            job_replace <= 1'b1;
            job_set <= pending_set;
            upper_phase <= 1'b0;
            upper_all <= 1'b0;
            rows <= ROWS_HALF;
            sets <= SETS_ONE;
            job_page_kind <= 1'b0;
          end
        end
        QUIET: begin
          // The origin compare is read three cycles after the fill engine reports quiet.
          if (wait_count == 4'd0 && fill_quiet) begin
            state <= COMPOSE;
            wait_count <= 4'd3;
          end
        end
        COMPOSE: begin
          if (wait_count == 4'd0) begin
            state <= DRAIN;
            wait_count <= 4'd12;
            counter <= 8'd0;
            job_set <= purge_vpage[15:8];
            sweep_tag <= purge_vpage[51:16];
            single_row <= purge_vpage[8:0];
            upper_phase <= 1'b1;
            job_page_kind <= 1'b0;
            if (job_origin || origin_pending) begin
              // An origin-load sweep folded into a purge widens it to whole spaces.
              job_origin <= 1'b1;
              space_mask <= covered | (16'd1 << (origin_pending ? pending_asi : job_asi));
              segment_mask <= 16'd0;
              upper_all <= 1'b1;
              rows <= ROWS_ALL;
              sets <= SETS_ALL;
            end else if (purge_kind == BCAST_SPACE) begin
              space_mask <= covered;
              segment_mask <= 16'd0;
              upper_all <= 1'b1;
              rows <= ROWS_ALL;
              sets <= SETS_ALL;
            end else begin
              space_mask <= 16'd0;
              segment_mask <= covered;
              upper_all <= 1'b0;
              job_page_kind <= (purge_kind == BCAST_PAGE) & !job_replace;
              rows <= job_replace ? ROWS_ALL : ((purge_kind == BCAST_PAGE) ? ROWS_ONE : ROWS_HALF);
              sets <= job_replace ? SETS_ALL : ((purge_kind == BCAST_PAGE) ? SETS_NONE : SETS_ONE);
            end
          end
        end
        DRAIN: begin
          if (local_abort) begin
            state <= QUIET;
            job_purge <= 1'b1;
            wait_count <= 4'd12;
          end else if (wait_count == 4'd0 && !pipe_busy) begin
            state <= upper_phase ? UPPER : PAGE;
            page_started <= 1'b0;
            counter <= 8'd0;
          end
        end
        UPPER: begin
          if (local_abort) begin
            state <= QUIET;
            job_purge <= 1'b1;
            wait_count <= 4'd12;
          end else if (last_upper) begin
            state <= TAIL;
            wait_count <= 4'd12;
          end else begin
            counter <= counter + 8'd1;
          end
        end
        TAIL: begin
          if (local_abort) begin
            state <= QUIET;
            job_purge <= 1'b1;
            wait_count <= 4'd12;
          end else if (wait_count == 4'd0) begin
            state <= PAGE;
            page_started <= 1'b0;
            counter <= 8'd0;
            if (job_page_kind && escalate) begin
              rows <= ROWS_HALF;
              sets <= SETS_ONE;
            end
          end
        end
        PAGE: begin
          page_started <= 1'b1;
          if (page_started && !walker_done) begin
            counter <= counter + 8'd1;
          end
          if (local_abort) begin
            state <= STOPPING;
          end else if (page_started && !page_active && walker_finished && !walker_read && !walker_valid) begin
            state <= CLEAR;
          end
        end
        STOPPING: begin
          if (!page_active) begin
            state <= QUIET;
            job_purge <= 1'b1;
            wait_count <= 4'd12;
          end
        end
        CLEAR: begin
          state <= IDLE;
          job_purge <= 1'b0;
          job_origin <= 1'b0;
          job_replace <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HOLDS AND MISS-QUEUE CONTROL
  assign init_active = (state == INIT);
  assign hold = (state != IDLE);
  // A purge request counts in the IDLE cycle before QUIET, so a local sweep that ends under an
  // acknowledge does not open the fill channel for a cycle.
  assign sweep_busy = (state != IDLE) | purge_request | origin_pending | replace_pending;
  // Walks stay stopped for a few cycles after a sweep, until the ports have reopened.
  logic [2:0] walk_resume;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_resume <= 3'd0;
    end else if (state == CLEAR) begin
      walk_resume <= 3'd4;
    end else if (walk_resume != 3'd0) begin
      walk_resume <= walk_resume - 3'd1;
    end
  end

  assign walk_stop = ((state != IDLE) & (state != INIT)) | (walk_resume != 3'd0);
  assign purge_pending = job_purge;
  assign purge_start = ((state == IDLE) & purge_request) | local_abort;
  assign purge_done = (state == CLEAR) & job_purge;
  assign local_done = (state == CLEAR) & (job_origin | (job_replace & !job_purge));
  assign demote = (state == CLEAR) & (job_purge | job_origin);

  // UPPER COMMANDS
  // A whole sweep reads the low half of the sets in the instruction copy and the high half in the
  // operand copy; a single set is read in the copy of its half.
  logic [7:0] walker_first;
  logic [7:0] walker_last;
  logic [7:0] walker_next;
  logic [7:0] walker_set_q;

  assign walker_first = (sets == SETS_ALL) ? 8'd0 : job_set;
  assign walker_last = (sets == SETS_ALL) ? 8'd255 : job_set;
  assign walker_next = walker_first + counter;
  assign walker_done = (sets == SETS_NONE) | (walker_next == walker_last) & page_started;

  // The set address is registered here and the marks beside the vector, so the 256-set select has
  // a cycle of its own. The copies are written a cycle after the marks arrive.
  always_ff @(posedge clk) begin
    if (reset) begin
      walker_read <= 1'b0;
      walker_valid <= 1'b0;
    end else begin
      walker_read <= (state == PAGE) & page_started & (sets != SETS_NONE) & !walker_finished;
      walker_valid <= walker_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || state != PAGE || !page_started) begin
      walker_finished <= 1'b0;
    end else if (walker_done) begin
      walker_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    walker_set <= walker_next;
    walker_set_q <= walker_set;
  end

  always_comb begin
    upper_valid = 2'b00;
    upper_write = 1'b0;
    upper_set[0] = upper_all ? counter : job_set;
    upper_set[1] = upper_all ? (counter + 8'd128) : job_set;
    upper_way_write = 4'd0;
    if (state == INIT) begin
      upper_valid = 2'b11;
      upper_write = 1'b1;
      upper_set[0] = counter;
      upper_set[1] = counter;
      upper_way_write = 4'hf;
    end else if (state == UPPER && !local_abort) begin
      upper_valid[0] = upper_all | !job_set[7];
      upper_valid[1] = upper_all | job_set[7];
    end else if (walker_valid && walker_bits != 4'd0) begin
      upper_valid = 2'b11;
      upper_write = 1'b1;
      upper_set[0] = walker_set_q;
      upper_set[1] = walker_set_q;
      upper_way_write = walker_bits;
    end
  end

  // MARKS
  assign mark_valid = (state == DRAIN) & job_replace & !job_purge & (wait_count == 4'd1);
  assign mark_set = job_set;
  assign mark_bits = 4'd1 << pending_way;
  assign mark_clear = (state == CLEAR);

  // PAGE SWEEP
  assign page_start = ((state == INIT) & !page_started) | ((state == PAGE) & !page_started);
  assign page_init = (state == INIT);
  assign page_stop = local_abort & (state == PAGE);

  always_comb begin
    page_first_row = 8'd0;
    page_last_row = 8'd255;
    page_banks = 2'b11;
    if (rows == ROWS_ONE) begin
      page_first_row = single_row[8:1];
      page_last_row = single_row[8:1];
      page_banks = single_row[0] ? 2'b10 : 2'b01;
    end else if (rows == ROWS_HALF) begin
      page_first_row = {job_set[0], 7'd0};
      page_last_row = {job_set[0], 7'd127};
    end
  end

endmodule
