// Per-way state of the page set that a fill probes, for the victim choice.
module tlb_page_probe
  import tlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [1:0]                  stage3_probe,
  input  logic [1:0][WAYS-1:0][63:0]  stored_word,
  input  logic [1:0][WAYS-1:0]        link_match,
  input  logic [1:0][15:0]            lru_field,

  output logic                        probe_valid,
  output logic [WAYS-1:0]             probe_link,           // valid and linked to the probed segment
  output logic [WAYS-1:0]             probe_ways_valid,
  output logic [WAYS-1:0]             probe_uncorrectable,
  output logic [15:0]                 probe_lru
);

  logic bank;
  logic valid_now;
  logic checked;

  assign bank = stage3_probe[1];
  assign valid_now = stage3_probe[0] | stage3_probe[1];

  // SYNDROMES
  // The check of a probe takes two cycles, the syndromes first and their decode next. The way
  // fields load with the syndromes and hold, because the next probe comes with the next fill.
  logic [WAYS-1:0][6:0] syndrome;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      checked <= valid_now;
      probe_valid <= checked;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_now) begin
      for (int way = 0; way < WAYS; way++) begin
        syndrome[way] <= secded_encode(stored_word[bank][way][56:0]) ^ stored_word[bank][way][63:57];
        probe_ways_valid[way] <= stored_word[bank][way][0];
      end
      probe_link <= link_match[bank];
      probe_lru <= lru_field[bank];
    end
  end

  // DECODE
  // A double error, or a single error in the valid bit or the link, makes the word uncorrectable.
  always_ff @(posedge clk) begin
    if (checked) begin
      for (int way = 0; way < WAYS; way++) begin
        probe_uncorrectable[way] <= secded_uncorrectable(syndrome[way]);
      end
    end
  end

endmodule
