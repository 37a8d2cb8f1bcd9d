`timescale 1ns/1ps

module reset_x_tb;

  `include "belperite_ports.svh"

  localparam real PERIOD = 0.8695;           // 1.15 GHz
  localparam int  RESET_CYCLES = 6;
  localparam int  FIRST_CHECKED = 3;         // cycles after rst_n is asserted
  localparam int  INIT_CYCLES = 400;         // the ports are ready about 266 cycles after release
  localparam int  TRAFFIC_CYCLES = 100;

  int cycle;
  int unknown_cycles;
  int first_ready [2];

  belperite_tlb dut (.*);

  // CLOCK
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // INPUTS
  // Every register and memory starts at X. Inputs are driven to known values from the first edge on.
  initial begin
    {ins_req_valid, ins_req_vaddr, ins_req_asi, ins_req_tag} = '0;
    {opd_req_valid, opd_req_vaddr, opd_req_asi, opd_req_tag} = '0;
    {walk_req_ready, walk_fill_valid, walk_fill_kind, walk_fill_id, walk_fill_frame} = '0;
    {walk_fill_page_flags, walk_fill_origin, walk_fill_seg_flags, walk_fill_ways} = '0;
    {fab_bcast_valid, fab_bcast_kind, fab_bcast_origin, fab_bcast_vaddr, fab_quiesce_ack} = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
  end

  // CONTROL OUTPUTS
  // Sampled at the falling edge, when the outputs of the rising edge have settled.
  always @(negedge clk) begin
    automatic logic [7:0] control = {ins_req_ready, ins_rsp_valid, opd_req_ready, opd_rsp_valid,
                                     walk_req_valid, walk_fill_ready, fab_bcast_ready, fab_quiesce_req};
    if (cycle >= FIRST_CHECKED && $isunknown(control)) begin
      if (unknown_cycles < 10)
        $display("FAIL  cycle %0d: ins_req_ready %b ins_rsp_valid %b opd_req_ready %b opd_rsp_valid %b walk_req_valid %b walk_fill_ready %b fab_bcast_ready %b fab_quiesce_req %b",
                 cycle, ins_req_ready, ins_rsp_valid, opd_req_ready, opd_rsp_valid,
                 walk_req_valid, walk_fill_ready, fab_bcast_ready, fab_quiesce_req);
      unknown_cycles++;
    end
    if (ins_req_ready === 1'b1 && first_ready[0] < 0)
      first_ready[0] = cycle;
    if (opd_req_ready === 1'b1 && first_ready[1] < 0)
      first_ready[1] = cycle;
  end

  // SEQUENCE
  initial begin
    unknown_cycles = 0;
    first_ready = '{-1, -1};
    for (cycle = 0; cycle < RESET_CYCLES + INIT_CYCLES + TRAFFIC_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle == RESET_CYCLES - 1)
        rst_n = 1'b1;

      // A few lookups to an empty table send walks, which the engine takes at once and never answers.
      if (cycle >= RESET_CYCLES + INIT_CYCLES) begin
        walk_req_ready = 1'b1;
        ins_req_valid = (cycle % 16) == 0;
        ins_req_vaddr = 64'h0000_1234_5000_0000 + 64'(cycle) * 64'h1000;
        ins_req_tag = 6'(cycle);
        opd_req_valid = (cycle % 16) == 8;
        opd_req_vaddr = 64'h0000_7654_3000_0000 + 64'(cycle) * 64'h1000;
        opd_req_tag = 6'(cycle);
      end
    end

    $display("INFO  ports first ready at cycle %0d (instruction) and %0d (operand), rst_n released at cycle %0d",
             first_ready[0], first_ready[1], RESET_CYCLES);
    if (unknown_cycles > 0)
      $error("FAILED: a control output was unknown in %0d cycles from cycle %0d on", unknown_cycles, FIRST_CHECKED);
    else if (first_ready[0] < 0 || first_ready[1] < 0)
      $error("FAILED: a lookup port never became ready after reset");
    else
      $display("PASSED: every control output known in each of %0d cycles from cycle %0d after rst_n was asserted",
               cycle - FIRST_CHECKED, FIRST_CHECKED);
    $finish;
  end

endmodule
