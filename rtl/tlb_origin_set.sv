// Table-origin set: the segment-table origin loaded for each address space.
module tlb_origin_set (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // ORIGIN LOAD
  input  logic        load_valid,
  input  logic [3:0]  load_asi,
  input  logic [39:0] load_origin,
  output logic        load_changed,   // the space held another origin, two cycles after the load
  output logic        load_new,       // the entry changed, a first load too, two cycles after the load

  // BROADCAST COMPARE
  input  logic [39:0] compare_origin,
  output logic [15:0] covered         // spaces loaded with that origin, registered
);

  logic [15:0]       valid;
  logic [15:0][39:0] origin;
  logic              origin_clk;

  // STORAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 16'd0;
    end else if (load_valid) begin
      valid[load_asi] <= 1'b1;
    end
  end

  tlb_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin[load_asi] <= load_origin;
  end

  // COMPARES
  // The old entry is read in the cycle of the load and compared in the next.
  logic        loaded;
  logic        old_valid;
  logic [39:0] old_origin;
  logic [39:0] new_origin;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      load_changed <= 1'b0;
      load_new <= 1'b0;
    end else begin
      loaded <= load_valid;
      load_changed <= loaded & old_valid & (old_origin != new_origin);
      load_new <= loaded & (!old_valid | (old_origin != new_origin));
    end
  end

  always_ff @(posedge clk) begin
    old_valid <= valid[load_asi];
    old_origin <= origin[load_asi];
    new_origin <= load_origin;
  end

  always_ff @(posedge clk) begin
    for (int space = 0; space < 16; space++) begin
      covered[space] <= valid[space] & (origin[space] == compare_origin);
    end
  end

endmodule
