// Row sequencer of the page sweep and of the page-array initialization.
module tlb_page_sweep
  import tlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  // CONTROL
  input  logic                        start,
  input  logic                        init,           // write zeros into every row
  input  logic                        stop,           // issue no further reads
  input  logic [7:0]                  first_row,
  input  logic [7:0]                  last_row,
  input  logic [1:0]                  bank_enable,
  output logic                        active,

  // BANK COMMANDS
  output logic [1:0][2:0]             cmd_op,
  output logic [7:0]                  cmd_set,
  output logic [1:0][WAYS-1:0]        cmd_way_write,

  // MARK LOOKUP
  input  logic [1:0][WAYS-1:0][63:0]  stored_word,
  output logic [7:0]                  lookup_half,    // page-row bit 7, equal to bit 0 of every upper set it can link to
  output logic [WAYS-1:0][3:0]        lookup_group_index,
  input  logic [WAYS-1:0][31:0]       lookup_group
);

  logic                  init_mode;
  logic                  reads_done;
  logic                  phase;
  logic [7:0]            next_row;
  logic [7:0]            last_q;
  logic [1:0]            banks_q;
  logic                  issue;
  logic [7:1]            track;
  logic [7:1][7:0]       track_row;
  logic [WAYS-1:0][9:0]  links;
  logic [7:0]            half;              // copies, each selecting sixteen pairs of sets
  logic [WAYS-1:0]       found;
  logic [WAYS-1:0]       mark0;
  logic [WAYS-1:0]       mark1;
  logic [WAYS-1:0][31:0] group;
  logic [WAYS-1:0][4:0]  group_bit;
  logic [WAYS-1:0]       linked;

  // READ ISSUE
  // Reads go out every second cycle and each row's clearing write follows seven cycles later, so
  // every macro alternates between a read and a write. The links of bank 0 are taken three cycles
  // after the read and looked up in the next two, those of bank 1 one cycle behind.
  assign issue = active & !init_mode & !reads_done & !phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      init_mode <= 1'b0;
      reads_done <= 1'b0;
      phase <= 1'b0;
      next_row <= 8'd0;
      last_q <= 8'd0;
      banks_q <= 2'b00;
    end else if (start) begin
      // A stop in the cycle of the start is kept: the sweep then starts with its reads done and
      // ends as soon as it is active (design fault F1 of the review table).
      active <= 1'b1;
      init_mode <= init;
      reads_done <= stop;
      phase <= 1'b0;
      next_row <= first_row;
      last_q <= last_row;
      banks_q <= bank_enable;
    end else if (active) begin
      phase <= !phase;
      if (init_mode) begin
        next_row <= next_row + 8'd1;
        if (next_row == 8'd255) begin
          active <= 1'b0;
        end
      end else begin
        if (stop) begin
          reads_done <= 1'b1;
        end else if (issue) begin
          next_row <= next_row + 8'd1;
          reads_done <= (next_row == last_q);
        end
        if (reads_done && track == 7'd0) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ROW TRACKING
  always_ff @(posedge clk) begin
    if (reset) begin
      track <= 7'd0;
    end else begin
      track <= {track[6:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    track_row <= {track_row[6:1], next_row};
  end

  // MARK LOOKUP
  always_ff @(posedge clk) begin
    if (track[3]) begin
      half <= {8{track_row[3][7]}};
    end
    if (track[3] || track[4]) begin
      for (int way = 0; way < WAYS; way++) begin
        links[way] <= stored_word[track[4]][way][10:1];
      end
    end
  end

  assign lookup_half = half;

  for (genvar way = 0; way < WAYS; way++) begin : g_lookup
    assign lookup_group_index[way] = links[way][7:4];

    always_ff @(posedge clk) begin
      if (track[4] || track[5]) begin
        group[way] <= lookup_group[way];
        group_bit[way] <= {links[way][3:1], links[way][9:8]};
        linked[way] <= (links[way][0] == half[way % 8]);
      end
    end

    assign found[way] = group[way][group_bit[way]] & linked[way];
  end

  // The next row's bank-0 result lands in the cycle of this row's write, after the write has used it.
  always_ff @(posedge clk) begin
    if (track[5]) begin
      mark0 <= found;
    end
    if (track[6]) begin
      mark1 <= found;
    end
  end

  // COMMANDS
  always_comb begin
    cmd_op = {BANK_NONE, BANK_NONE};
    cmd_set = next_row;
    cmd_way_write = '0;
    if (active && init_mode) begin
      cmd_op = {BANK_INIT, BANK_INIT};
      cmd_way_write = '1;
    end else if (issue) begin
      cmd_op[0] = banks_q[0] ? BANK_SWEEP : BANK_NONE;
      cmd_op[1] = banks_q[1] ? BANK_SWEEP : BANK_NONE;
    end else if (track[7]) begin
      cmd_set = track_row[7];
      cmd_op[0] = (banks_q[0] && mark0 != '0) ? BANK_CLEAR : BANK_NONE;
      cmd_op[1] = (banks_q[1] && mark1 != '0) ? BANK_CLEAR : BANK_NONE;
      cmd_way_write[0] = mark0;
      cmd_way_write[1] = mark1;
    end
  end

endmodule
