// Simulation model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] mem [0:255];
  bit [tlb_inject_pkg::TARGETS-1:0] targets;

  initial targets = tlb_inject_pkg::targets_of($sformatf("%m"));

  // READ FIRST, THEN WRITE
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

  // BENCH ACCESS
  always @(negedge clk) begin
    if (tlb_inject_pkg::pending()) begin
      for (int i = tlb_inject_pkg::flips.size() - 1; i >= 0; i--) begin
        if (takes(tlb_inject_pkg::flips[i].target)) begin
          mem[tlb_inject_pkg::flips[i].addr] = mem[tlb_inject_pkg::flips[i].addr] ^ tlb_inject_pkg::flips[i].mask;
          tlb_inject_pkg::flips.delete(i);
        end
      end
      if (!tlb_inject_pkg::peek_done && takes(tlb_inject_pkg::peek_target)) begin
        tlb_inject_pkg::peek_data = mem[tlb_inject_pkg::peek_addr];
        tlb_inject_pkg::peek_done = 1'b1;
      end
    end
  end

  function automatic bit takes(int target);
    return target >= 0 && targets[target];
  endfunction

endmodule
