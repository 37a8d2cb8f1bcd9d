// Saturating error counters and the report snapshot.
module tlb_error_counters (
  input  logic        clk,
  input  logic        reset,

  // EVENTS, ONE BIT PER PORT
  input  logic [1:0]  corrected,
  input  logic [1:0]  uncorrectable,
  input  logic [1:0]  parity,
  input  logic [1:0]  multiple,

  // READ AND CLEAR
  input  logic        read,
  input  logic        clear,
  output logic        report_valid,
  output logic [47:0] report_data,
  input  logic        report_take
);

  logic [3:0][11:0] count;
  logic [3:0][1:0]  events;

  assign events[0] = corrected;
  assign events[1] = uncorrectable;
  assign events[2] = parity;
  assign events[3] = multiple;

  // COUNTERS
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic [12:0] sum;

    assign sum = {1'b0, count[counter]} + {12'd0, events[counter][0]} + {12'd0, events[counter][1]};

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        count[counter] <= 12'd0;
      end else if (sum[12]) begin
        count[counter] <= 12'hfff;
      end else begin
        count[counter] <= sum[11:0];
      end
    end
  end

  // REPORT
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else if (read) begin
      report_valid <= 1'b1;
    end else if (report_take) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      report_data <= {count[3], count[2], count[1], count[0]};
    end
  end

endmodule
