// Simulation model of the 64x64 two-port register file with a bit write mask
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] mem [0:63];
  bit [tlb_inject_pkg::TARGETS-1:0] targets;

  initial targets = tlb_inject_pkg::targets_of($sformatf("%m"));

  // READ PORT
  // A read of the word being written in the same cycle returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // BENCH ACCESS
  always @(negedge wclk) begin
    if (tlb_inject_pkg::pending()) begin
      for (int i = tlb_inject_pkg::flips.size() - 1; i >= 0; i--) begin
        if (takes(tlb_inject_pkg::flips[i].target)) begin
          mem[tlb_inject_pkg::flips[i].addr] = mem[tlb_inject_pkg::flips[i].addr] ^ tlb_inject_pkg::flips[i].mask[63:0];
          tlb_inject_pkg::flips.delete(i);
        end
      end
      if (!tlb_inject_pkg::peek_done && takes(tlb_inject_pkg::peek_target)) begin
        tlb_inject_pkg::peek_data = {64'b0, mem[tlb_inject_pkg::peek_addr]};
        tlb_inject_pkg::peek_done = 1'b1;
      end
    end
  end

  function automatic bit takes(int target);
    return target >= 0 && targets[target];
  endfunction

endmodule
