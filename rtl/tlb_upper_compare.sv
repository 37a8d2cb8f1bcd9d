// Upper-level compare of one port: hit way for lookups and probes, marks for sweeps.
module tlb_upper_compare
  import tlb_pkg::*;
(
  input  logic [2:0]         op,
  input  logic [3:0][4:0]    word_low,       // valid and space
  input  logic [3:0]         space_equal,    // space equal to the operation's
  input  logic [3:0]         tag_equal,      // VA[63:28] equal to the operation's
  input  logic [3:0][45:0]   word_high,
  input  logic [3:0][1:0]    parity_error,
  input  logic [3:0]         way_disable,
  input  logic [15:0]        space_mask,     // spaces swept whole
  input  logic [15:0]        segment_mask,   // spaces swept by tag

  output logic [3:0]         good,           // valid, same space and tag, parity good
  output logic [3:0]         bad,            // parity error in either half
  output logic [3:0]         valid,
  output logic               hit,
  output logic [1:0]         hit_way,
  output logic               multiple,
  output logic               parity_seen,
  output logic [3:0]         mark,
  output logic [45:0]        upper_data      // segment flags and page-table origin of the hit way
);

  logic [3:0] usable;
  logic [3:0] first;
  logic       lookup;
  logic       probe;
  logic       sweep;

  assign lookup = (op == OP_LOOKUP);
  assign probe = (op == OP_PROBE);
  assign sweep = (op == OP_SWEEP);

  // PER WAY
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign valid[way] = word_low[way][0];
    assign bad[way] = parity_error[way][0] | parity_error[way][1];
    assign good[way] = valid[way] & space_equal[way] & tag_equal[way] & !bad[way];
    assign mark[way] = sweep & (bad[way] | (valid[way] & (space_mask[word_low[way][4:1]]
                       | (segment_mask[word_low[way][4:1]] & tag_equal[way]))));
  end

  // HIT WAY
  // Probes ignore the way disables so that a disabled way is never filled a second time.
  assign usable = probe ? good : (good & ~way_disable);
  assign first = first_one4(usable);
  assign hit_way = encode4(first);
  assign multiple = lookup & ((usable[0] & usable[1]) | (usable[0] & usable[2]) | (usable[0] & usable[3])
                    | (usable[1] & usable[2]) | (usable[1] & usable[3]) | (usable[2] & usable[3]));
  assign hit = (lookup | probe) & (|usable) & !multiple;
  assign parity_seen = lookup & |(bad & ~way_disable);

  always_comb begin
    upper_data = 46'd0;
    for (int way = 0; way < 4; way++) begin
      if (first[way]) begin
        upper_data = word_high[way];
      end
    end
  end

endmodule
