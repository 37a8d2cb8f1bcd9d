// Per-way state of the page set that a fill probes, for the victim choice.
module tlb_page_probe #(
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

  logic       bank;
  logic       valid_now;
  logic [WAYS-1:0] uncorrectable;

  assign bank = stage3_probe[1];
  assign valid_now = stage3_probe[0] | stage3_probe[1];

  // CHECK OF EVERY WAY
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [56:0] unused_data;
    logic        unused_corrected;

    tlb_secded_check u_check (
      .word          (stored_word[bank][way]),
      .data          (unused_data),
      .corrected     (unused_corrected),
      .uncorrectable (uncorrectable[way])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= valid_now;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_now) begin
      probe_link <= link_match[bank];
      for (int way = 0; way < WAYS; way++) begin
        probe_ways_valid[way] <= stored_word[bank][way][0];
      end
      probe_uncorrectable <= uncorrectable;
      probe_lru <= lru_field[bank];
    end
  end

endmodule
