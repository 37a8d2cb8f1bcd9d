// Shared constants, word layouts and helper functions of the translation buffer.
package tlb_pkg;

  // OPERATIONS IN THE PORT PIPELINE
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_PROBE  = 3'd2;
  localparam logic [2:0] OP_SWEEP  = 3'd3;
  localparam logic [2:0] OP_TOUCH  = 3'd4;

  // OPERATIONS IN THE BANK PIPELINE
  localparam logic [2:0] BANK_NONE   = 3'd0;
  localparam logic [2:0] BANK_LOOKUP = 3'd1;
  localparam logic [2:0] BANK_PROBE  = 3'd2;
  localparam logic [2:0] BANK_SWEEP  = 3'd3;
  localparam logic [2:0] BANK_FILL   = 3'd4;
  localparam logic [2:0] BANK_CLEAR  = 3'd5;
  localparam logic [2:0] BANK_INIT   = 3'd6;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_HIT    = 2'd0;
  localparam logic [1:0] STATUS_FILLED = 2'd1;
  localparam logic [1:0] STATUS_FAULT  = 2'd2;

  // WALK REQUEST KINDS
  localparam logic [1:0] WALK_PAGE    = 2'd0;
  localparam logic [1:0] WALK_SEGMENT = 2'd1;
  localparam logic [1:0] WALK_REPORT  = 2'd2;

  // FILL KINDS
  localparam logic [2:0] FILL_PAGE     = 3'd0;
  localparam logic [2:0] FILL_SEGMENT  = 3'd1;
  localparam logic [2:0] FILL_FAULT    = 3'd2;
  localparam logic [2:0] FILL_ORIGIN   = 3'd3;
  localparam logic [2:0] FILL_WAYS     = 3'd4;
  localparam logic [2:0] FILL_READ     = 3'd5;
  localparam logic [2:0] FILL_CLEAR    = 3'd6;

  // BROADCAST KINDS
  localparam logic [1:0] BCAST_PAGE    = 2'd0;
  localparam logic [1:0] BCAST_SPACE   = 2'd2;

  // TRANSPORT DEPTHS
  // Commands from the walk end and the fabric end reach both upper copies and the page block
  // through the same number of registers, so both copies are written in one cycle.
  localparam int ENGINE_DEPTH = 3;
  localparam int NEAR_DEPTH   = 1;
  localparam int FAR_DEPTH    = 3;

  // SEC-DED CODE
  // Hsiao code over page-word bits [56:0]: data bit i takes the i-th seven-bit value, in ascending
  // order, whose weight is 3, 5 or 7; check bit j is the unit vector j.
  function automatic int weight7(input int value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      count = count + ((value >> bit_index) & 1);
    end
    return count;
  endfunction

  function automatic logic [56:0][6:0] secded_columns();
    logic [56:0][6:0] columns;
    int found;
    found = 0;
    columns = '0;
    for (int value = 0; value < 128; value++) begin
      if (weight7(value) >= 3 && (weight7(value) % 2) == 1) begin
        columns[found] = value[6:0];
        found = found + 1;
      end
    end
    return columns;
  endfunction

  localparam logic [56:0][6:0] SECDED_COLUMNS = secded_columns();

  function automatic logic [56:0] secded_row(input int check_bit);
    logic [56:0] row;
    for (int data_bit = 0; data_bit < 57; data_bit++) begin
      row[data_bit] = SECDED_COLUMNS[data_bit][check_bit];
    end
    return row;
  endfunction

  function automatic logic [6:0] secded_encode(input logic [56:0] data);
    logic [6:0] check;
    for (int check_bit = 0; check_bit < 7; check_bit++) begin
      check[check_bit] = ^(data & secded_row(check_bit));
    end
    return check;
  endfunction

  // A syndrome of even weight other than zero is a double error; one that names the valid bit or
  // a link bit is a single error that a lookup may not correct.
  function automatic logic secded_uncorrectable(input logic [6:0] syndrome);
    logic in_link;
    in_link = 1'b0;
    for (int data_bit = 0; data_bit < 11; data_bit++) begin
      in_link = in_link | (syndrome == SECDED_COLUMNS[data_bit]);
    end
    return (!(^syndrome) & (syndrome != 7'd0)) | in_link;
  endfunction

  // PAIRWISE ORDER OF FOUR WAYS
  // Bit k of a group covers the pair (first, second) below; a one means the first way was used more
  // recently than the second.
  function automatic int pair_first(input int pair);
    return (pair < 3) ? 0 : ((pair < 5) ? 1 : 2);
  endfunction

  function automatic int pair_second(input int pair);
    return (pair == 0) ? 1 : ((pair == 1 || pair == 3) ? 2 : 3);
  endfunction

  function automatic logic [5:0] order_touch_mask(input logic [1:0] way);
    logic [5:0] mask;
    for (int pair = 0; pair < 6; pair++) begin
      mask[pair] = (pair_first(pair) == int'(way)) || (pair_second(pair) == int'(way));
    end
    return mask;
  endfunction

  function automatic logic [5:0] order_touch_value(input logic [1:0] way);
    logic [5:0] value;
    for (int pair = 0; pair < 6; pair++) begin
      value[pair] = (pair_first(pair) == int'(way));
    end
    return value;
  endfunction

  function automatic logic [5:0] order_touch(input logic [5:0] order, input logic [1:0] way);
    return (order & ~order_touch_mask(way)) | (order_touch_value(way) & order_touch_mask(way));
  endfunction

  // One-hot least recently used way among the enabled ones; zero if the bits form no order.
  function automatic logic [3:0] order_oldest(input logic [5:0] order, input logic [3:0] enabled);
    logic [3:0] oldest;
    for (int way = 0; way < 4; way++) begin
      oldest[way] = enabled[way];
      for (int pair = 0; pair < 6; pair++) begin
        if (pair_first(pair) == way && enabled[pair_second(pair)] && order[pair]) begin
          oldest[way] = 1'b0;
        end
        if (pair_second(pair) == way && enabled[pair_first(pair)] && !order[pair]) begin
          oldest[way] = 1'b0;
        end
      end
    end
    return oldest;
  endfunction

  function automatic logic [3:0] first_one4(input logic [3:0] bits);
    logic [3:0] first;
    first = 4'd0;
    for (int way = 3; way >= 0; way--) begin
      if (bits[way]) begin
        first = 4'd0;
        first[way] = 1'b1;
      end
    end
    return first;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

endpackage
