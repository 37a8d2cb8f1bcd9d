// One page bank: its way macros, output registers, linked compare, way select and page LRU.
module tlb_page_bank
  import tlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // COMMAND FROM THE ARBITER
  input  logic [2:0]            cmd_op,
  input  logic                  cmd_source,       // port whose compare gives the hit way
  input  logic [7:0]            cmd_set,          // VA[20:13]
  input  logic [7:0]            cmd_upper_set,    // VA[27:20]
  input  logic [WAYS-1:0]       cmd_way_write,
  input  logic [63:0]           fill_word,

  // HIT WAY FROM THE PORTS
  input  logic [1:0]            port_hit,
  input  logic [1:0][1:0]       port_hit_way,
  input  logic [WAYS-1:0]       page_disable,

  // SELECTED WORD
  output logic [63:0]           result_word,
  output logic                  result_one,
  output logic                  result_multiple,

  // STORED WORDS FOR PROBES AND SWEEPS
  output logic                  stage3_probe,     // a decoded copy for the probe checks' word select
  output logic [WAYS-1:0][63:0] stored_word,
  output logic [WAYS-1:0]       link_match,
  output logic [15:0]           lru_field
);

  // STAGE 1: BANK ADDRESSED
  logic [2:0]      op1;
  logic            source1;
  logic [7:0]      set1;
  logic [7:0]      upper_set1;
  logic [WAYS-1:0] way_write1;
  logic            write1;
  logic            fill1;            // the write carries the fill's word, else zeros

  always_ff @(posedge clk) begin
    if (reset) begin
      op1 <= BANK_NONE;
    end else begin
      op1 <= cmd_op;
    end
  end

  always_ff @(posedge clk) begin
    source1 <= cmd_source;
    fill1 <= (cmd_op == BANK_FILL);
    set1 <= cmd_set;
    upper_set1 <= cmd_upper_set;
    way_write1 <= cmd_way_write;
  end

  assign write1 = (op1 == BANK_FILL) | (op1 == BANK_CLEAR) | (op1 == BANK_INIT);

  // MACROS AND OUTPUT REGISTERS
  logic [WAYS-1:0][63:0] read_data;
  logic [63:0]           write_data;
  logic [2:0]            op2;
  logic                  read2;
  logic                  output_clk;

  assign write_data = fill_word & {64{fill1}};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic enable;
    logic write;

    assign enable = (op1 != BANK_NONE) & (!write1 | way_write1[way]);
    assign write = write1 & way_write1[way];

    tlb_sram_256x64 u_page_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (set1),
      .write_data (write_data),
      .read_data  (read_data[way])
    );
  end

  assign read2 = (op2 == BANK_LOOKUP) | (op2 == BANK_PROBE) | (op2 == BANK_SWEEP);

  tlb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read2),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    stored_word <= read_data;
  end

  // STAGE 2: MACROS READ
  logic            source2;
  logic [7:0]      set2;
  logic [7:0]      upper_set2;
  logic [WAYS-1:0] way_write2;

  always_ff @(posedge clk) begin
    if (reset) begin
      op2 <= BANK_NONE;
    end else begin
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    source2 <= source1;
    set2 <= set1;
    upper_set2 <= upper_set1;
    way_write2 <= way_write1;
  end

  // STAGE 3: HIT WAY REGISTERED AT THE BANK
  logic [2:0]      stage3_op;
  logic [7:0]      set3;
  logic [WAYS-1:0] way_write3;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_op <= BANK_NONE;
      stage3_probe <= 1'b0;
    end else begin
      stage3_op <= op2;
      stage3_probe <= (op2 == BANK_PROBE);
    end
  end

  always_ff @(posedge clk) begin
    set3 <= set2;
    way_write3 <= way_write2;
  end

  // STAGE 4: LINKED COMPARE AND WAY SELECT
  // The raw link is compared, so the correction stays out of this cycle; a syndrome that points
  // into the link turns the hit into a miss one cycle later.
  logic [WAYS-1:0] match;
  logic            probe3;
  logic            lookup3;

  assign lookup3 = (stage3_op == BANK_LOOKUP);
  assign probe3 = (stage3_op == BANK_PROBE);

  // Each way keeps its own copy of the hit way beside its macro, so the compare sees no long fan-out.
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic       hit3;
    logic [9:0] link3;

    always_ff @(posedge clk) begin
      hit3 <= port_hit[source2];
      link3 <= {port_hit_way[source2], upper_set2};
    end

    assign link_match[way] = hit3 & stored_word[way][0] & (stored_word[way][10:1] == link3);
    assign match[way] = link_match[way] & ((lookup3 & !page_disable[way]) | probe3);
  end

  always_comb begin
    result_word = 64'd0;
    for (int way = 0; way < WAYS; way++) begin
      result_word = result_word | ({64{match[way]}} & stored_word[way]);
    end
  end

  always_comb begin
    result_multiple = 1'b0;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        result_multiple = result_multiple | (match[first] & match[second]);
      end
    end
  end

  assign result_one = (match != '0) & !result_multiple;

  // STAGE 5: PAGE LRU WRITE
  logic       touch4;
  logic       init4;
  logic [7:0] set4;
  logic [2:0] touch_way4;
  logic [2:0] match_way;
  logic [2:0] fill_way;

  always_comb begin
    match_way = 3'd0;
    fill_way = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (match[way]) begin
        match_way = 3'(way);
      end
      if (way_write3[way]) begin
        fill_way = 3'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      touch4 <= 1'b0;
      init4 <= 1'b0;
    end else begin
      touch4 <= (lookup3 & result_one) | (stage3_op == BANK_FILL);
      init4 <= (stage3_op == BANK_INIT) & (set3[7:6] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    set4 <= set3;
    touch_way4 <= (stage3_op == BANK_FILL) ? fill_way : match_way;
  end

  // Field of a set: [0] group A (ways 0 to 3) more recent than group B, [6:1] order of group A,
  // [12:7] order of group B.
  logic [15:0] touch_value;
  logic [15:0] touch_mask;
  logic [63:0] lru_write_data;
  logic [63:0] lru_write_mask;
  logic [5:0]  lru_write_address;
  logic [63:0] lru_read_data;

  always_comb begin
    touch_value = 16'd0;
    touch_mask = 16'd0;
    touch_value[0] = !touch_way4[2];
    touch_mask[0] = (WAYS > 4);
    if (touch_way4[2]) begin
      touch_value[12:7] = order_touch_value(touch_way4[1:0]);
      touch_mask[12:7] = order_touch_mask(touch_way4[1:0]);
    end else begin
      touch_value[6:1] = order_touch_value(touch_way4[1:0]);
      touch_mask[6:1] = order_touch_mask(touch_way4[1:0]);
    end
  end

  assign lru_write_data = init4 ? 64'd0 : ({48'd0, touch_value} << {set4[1:0], 4'd0});
  assign lru_write_mask = init4 ? {64{1'b1}} : ({48'd0, touch_mask} << {set4[1:0], 4'd0});
  assign lru_write_address = init4 ? set4[5:0] : set4[7:2];

  tlb_regfile_64x64 u_lru_sram (
    .clk           (clk),
    .read_enable   (op1 == BANK_PROBE),
    .read_address  (set1[7:2]),
    .read_data     (lru_read_data),
    .write_enable  (touch4 | init4),
    .write_address (lru_write_address),
    .write_data    (lru_write_data),
    .write_mask    (lru_write_mask)
  );

  always_ff @(posedge clk) begin
    if (op2 == BANK_PROBE) begin
      lru_field <= lru_read_data[{set2[1:0], 4'd0} +: 16];
    end
  end

endmodule
