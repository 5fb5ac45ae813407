// Forwarded clock at the dcu port in scan capture and scan shift
`timescale 1ns/1ps
module test_mode_clocks_tb;

  localparam real PERIOD = 40.0;

  logic clk_fetch = 1'b0;
  logic rst_video_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;
  wire clk_pair_out;
  int errors = 0;

  // Test mode from the start, so the reset pins act directly on every flop
  dcu dut (
    .clk_fetch(clk_fetch),
    .clk_ring(1'b0),
    .rst_video_n(rst_video_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(),
    .m_axi_arid(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_arcache(),
    .m_axi_arprot(),
    .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_rid(2'b0),
    .m_axi_rdata(128'b0),
    .m_axi_rresp(2'b0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .pix_data(),
    .pix_de(),
    .pix_hsync(),
    .pix_vsync(),
    .clk_pair_out(clk_pair_out),
    .ring_in_data(16'h0000),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .fault_translation(),
    .fault_underrun(),
    .fault_crc(),
    .fault_bus()
  );

  // Scan clock
  realtime fetch_rise = -1.0;

  always begin
    #(PERIOD / 2.0);
    fetch_rise = $realtime;
    clk_fetch = 1'b1;
    #(PERIOD / 2.0);
    clk_fetch = 1'b0;
  end

  int forward_rises = 0;
  realtime forward_rise = -1.0;

  always @(posedge clk_pair_out) begin
    forward_rises++;
    forward_rise = $realtime;
  end

  // Clock checks
  // clk_pair_out must be the scan clock: one rising edge with every clk_fetch rising edge, high in the middle of the
  // high half and low in the middle of the low half.
  task automatic check_cycles(input int cycles, input string mode);
    int first;
    int mismatches;
    first = forward_rises;
    mismatches = 0;
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_fetch);
      #(PERIOD / 4.0);
      if (clk_pair_out !== 1'b1 || forward_rise != fetch_rise || forward_rises != first + k + 1) begin
        if (mismatches < 2)
          $display("TEST MODE CLOCKS ERROR at %0t: clk_pair_out %b in the high half, %0d rising edges for %0d in %s",
                   $time, clk_pair_out, forward_rises - first, k + 1, mode);
        mismatches++;
      end
      @(negedge clk_fetch);
      #(PERIOD / 4.0);
      if (clk_pair_out !== 1'b0) begin
        if (mismatches < 2)
          $display("TEST MODE CLOCKS ERROR at %0t: clk_pair_out %b in the low half in %s", $time, clk_pair_out, mode);
        mismatches++;
      end
    end
    $display("TEST MODE CLOCKS %s: clk_fetch edges %0d, clk_pair_out edges %0d, mismatches %0d", mode, cycles,
             forward_rises - first, mismatches);
    errors += mismatches;
  endtask

  initial begin
    check_cycles(8, "capture with both resets low");

    @(negedge clk_fetch);
    rst_video_n = 1'b1;
    rst_ring_n = 1'b1;
    check_cycles(16, "capture");

    @(negedge clk_fetch);
    scan_en = 1'b1;
    check_cycles(16, "shift");

    @(negedge clk_fetch);
    scan_en = 1'b0;
    check_cycles(8, "capture after shift");

    if (errors == 0) begin
      $display("TEST MODE CLOCKS PASS");
    end else begin
      $display("TEST MODE CLOCKS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
