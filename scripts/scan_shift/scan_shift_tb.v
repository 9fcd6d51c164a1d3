// Scan shift of the final netlist: every chain flushed with its own random
// pattern at the 100 MHz shift clock, and each bit seen at scan_out after
// as many cycles as the chain has flops, inverted when the chain table says
// the chain inverts. chains.vh comes from the chain table.

`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.vh"

  reg clk = 1'b0;
  reg [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  hzc dut (
    .clk_core(clk), .clk_reg(clk), .rst_core_n(1'b1), .rst_reg_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .prim_valid(1'b0), .prim_data(128'b0), .prim_ready(),
    .mask_ready(1'b0), .mask_valid(), .mask_bits(), .mask_tag(),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0),
    .reg_rdata(), .reg_ack()
  );

  always #5 clk = ~clk;

  reg sent [0:CHAINS-1][0:CYCLES-1];
  integer chain, cycle, errors, seen;
  integer seed = SEED;
  integer mismatches [0:CHAINS-1];
  reg expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
        sent[chain][cycle] = $random(seed) & 1;
    end
    // Each bit goes in before a rising edge and is read at the next
    // falling edge, once the last flop has taken it.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = sent[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= chain_length(chain) - 1) begin
          expected = sent[chain][cycle - chain_length(chain) + 1] ^ chain_inverts(chain);
          if (scan_out[chain] !== expected)
            mismatches[chain] = mismatches[chain] + 1;
        end
    end
    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      seen = CYCLES - chain_length(chain) + 1;
      $display("chain %0d: %0d flops, %s, %0d bits seen at scan_out, %0d wrong",
               chain, chain_length(chain), chain_inverts(chain) ? "inverting" : "not inverting",
               seen, mismatches[chain]);
      if (mismatches[chain] != 0)
        errors = errors + 1;
    end
    if (errors == 0)
      $display("scan_shift pass: %0d chains flushed", CHAINS);
    else
      $display("scan_shift FAIL: %0d of %0d chains wrong", errors, CHAINS);
    $finish;
  end
endmodule
