// One port's copy of the upper-level array with its output registers.
module tlb_upper_copy (
  input  logic               clk,
  input  logic               scan_en,

  // LOOKUP READ
  input  logic               head_valid,
  input  logic [7:0]         head_set,

  // ENGINE ACCESS
  input  logic               engine_valid,
  input  logic               engine_write,
  input  logic [7:0]         engine_set,
  input  logic [3:0]         engine_way_write,
  input  logic               engine_zero,
  input  logic [87:0]        fill_entry,       // parity bits, segment flags, origin, tag and space

  // OUTPUT REGISTERS
  input  logic               capture,          // a read was issued at the last edge
  input  logic [3:0]         read_asi,         // space and tag of the operation that reads
  input  logic [35:0]        read_tag,
  output logic [3:0][4:0]    word_low,         // valid and space
  output logic [3:0]         space_equal,
  output logic [3:0]         tag_equal,
  output logic [3:0][45:0]   word_high,        // segment flags and page-table origin
  output logic [3:0][1:0]    parity_error      // per way, low and high half
);

  logic [7:0]        address;
  logic [127:0]      write_data;
  logic [3:0][127:0] read_data;
  logic              output_clk;

  assign address = engine_valid ? engine_set : head_set;
  // Bits [62:41] and [126:110] of a word are zero, so only the fields travel from the fill engine.
  assign write_data = engine_zero ? 128'd0
                      : {fill_entry[87], 17'd0, fill_entry[86:41], fill_entry[40], 22'd0, fill_entry[39:0], 1'b1};

  // MACROS
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic enable;
    logic write;

    assign enable = engine_valid ? (!engine_write | engine_way_write[way]) : head_valid;
    assign write = engine_valid & engine_write & engine_way_write[way];

    tlb_sram_256x128 u_upper_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[way])
    );
  end

  // OUTPUT REGISTERS
  tlb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Parity, space and tag are compared in the read cycle, so the compare cycle only sees a few
  // bits a way.
  always_ff @(posedge output_clk) begin
    for (int way = 0; way < 4; way++) begin
      word_low[way] <= read_data[way][4:0];
      space_equal[way] <= (read_data[way][4:1] == read_asi);
      tag_equal[way] <= (read_data[way][40:5] == read_tag);
      word_high[way] <= read_data[way][109:64];
      parity_error[way][0] <= ^read_data[way][63:0];
      parity_error[way][1] <= ^read_data[way][127:64];
    end
  end

endmodule
