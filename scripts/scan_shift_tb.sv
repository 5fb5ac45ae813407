// Scan shift through every chain of a dcu netlist, run by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = `SCAN_LONGEST;
  localparam int EXTRA = 256;
  localparam int CYCLES = LONGEST + EXTRA;
  localparam real PERIOD = 40.0;

  logic clk_fetch = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire clk_pair_out;
  logic pattern [CHAINS][CYCLES];
  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int chain_errors = 0;
  int flop_errors = 0;
  int flops_checked = 0;
  int clock_errors = 0;
  int seed = 32'h5ca4;

  // Test mode with the resets released: every clock on the clk_fetch pin, clock gates open while scan_en is high
  dcu dut (
    .clk_fetch(clk_fetch),
    .clk_ring(1'b0),
    .rst_video_n(1'b1),
    .rst_ring_n(1'b1),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m_axi_arready(1'b0),
    .m_axi_rid(2'b0),
    .m_axi_rdata(128'b0),
    .m_axi_rresp(2'b0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .ring_in_data(16'b0),
    .ring_in_valid(1'b0),
    .clk_pair_out(clk_pair_out)
  );

  always #(PERIOD / 2) clk_fetch = ~clk_fetch;

  // Flop check
  // After edges 0 to cycle - 1, the flop at a position holds the bit applied at edge cycle - 1 - position.
  task automatic check_flop(input int chain, input int position, input logic value, input int cycle);
    flops_checked++;
    if (value !== pattern[chain][cycle - 1 - position]) begin
      if (flop_errors < 10) begin
        $display("SCAN FLOP chain %0d position %0d holds %b, expected %b", chain, position, value,
                 pattern[chain][cycle - 1 - position]);
      end
      flop_errors++;
    end
  endtask

  `include "scan_chains.svh"

  // Forwarded clock check
  // In test mode clk_pair_out is the scan clock, in shift and in capture alike: one rising edge for each of
  // clk_fetch, high in the middle of the high half and low in the middle of the low half.
  int forward_rises = 0;

  always @(posedge clk_pair_out) forward_rises++;

  task automatic check_forwarded(input int cycles, input string mode);
    int first;
    int mismatches;
    first = forward_rises;
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_fetch);
      #(PERIOD / 4);
      if (clk_pair_out !== 1'b1 || forward_rises != first + cycle + 1) begin
        if (mismatches < 3) begin
          $display("SCAN CLOCK OUT clk_pair_out %b in the high half of cycle %0d of %s, %0d rising edges", clk_pair_out,
                   cycle, mode, forward_rises - first);
        end
        mismatches++;
      end
      @(negedge clk_fetch);
      #(PERIOD / 4);
      if (clk_pair_out !== 1'b0) begin
        if (mismatches < 3) begin
          $display("SCAN CLOCK OUT clk_pair_out %b in the low half of cycle %0d of %s", clk_pair_out, cycle, mode);
        end
        mismatches++;
      end
    end
    $display("SCAN CLOCK OUT %s clk_fetch edges %0d clk_pair_out edges %0d mismatches %0d", mode, cycles,
             forward_rises - first, mismatches);
    clock_errors += mismatches;
  endtask

  initial begin
    load_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // Shift
    // The bit for edge cycle is applied at the falling edge before it, and scan_out is read there too.
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    fork
      check_forwarded(CYCLES - 2, "shift");
    join_none
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk_fetch);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
          end
          errors[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle == LONGEST) begin
        check_flops(cycle);
      end
    end

    // Capture
    // A few cycles with scan_en low, after the chains have been read, for the forwarded clock alone.
    wait fork;
    @(negedge clk_fetch);
    scan_en = 1'b0;
    check_forwarded(16, "capture");

    // Result
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors += errors[chain];
      if (errors[chain] == 0) begin
        $display("SCAN CHAIN %0d length %0d bits checked %0d mismatches 0", chain, length[chain],
                 CYCLES - length[chain]);
      end else begin
        $display("SCAN CHAIN %0d length %0d bits checked %0d mismatches %0d, the first at cycle %0d", chain,
                 length[chain], CYCLES - length[chain], errors[chain], first_error[chain]);
      end
    end
    $display("SCAN FLOPS checked %0d mismatches %0d", flops_checked, flop_errors);
    if (flop_errors == 0 && chain_errors == 0 && clock_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
