// Clock unit resets, gated clocks, phase counters and forwarded clock
`timescale 1ns/1ps
module clock_resets_tb;

  localparam real FETCH_PERIOD = 11.337;
  localparam real RING_PERIOD = 40.0;

  logic clk_fetch = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_video_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic clk_fetch_g;
  logic clk_pair;
  logic clk_quad;
  logic clk_ring_g;
  logic clk_pair_out;
  logic rst_fetch_n;
  logic rst_pair_n;
  logic rst_quad_n;
  logic rst_ring_sync_n;
  logic video_reset_ring_n;
  logic [1:0] fetch_phase;
  logic pair_phase;
  int errors = 0;

  // Pin clocks
  // Each clk_fetch edge is counted and timed just before it happens, so the monitors can tell whether an output
  // edge came with it.
  int fetch_edges = 0;
  int ring_edges = 0;
  realtime fetch_rise = -1.0;
  realtime previous_fetch_rise = -1.0;
  realtime fetch_fall = 0.0;

  always begin
    #(FETCH_PERIOD / 2.0);
    previous_fetch_rise = fetch_rise;
    fetch_rise = $realtime;
    fetch_edges++;
    clk_fetch = 1'b1;
    #(FETCH_PERIOD / 2.0);
    fetch_fall = $realtime;
    clk_fetch = 1'b0;
  end

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_ring) ring_edges++;

  dcu_clocks u_clocks (
    .clk_fetch(clk_fetch),
    .clk_ring(clk_ring),
    .rst_video_n(rst_video_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .clk_fetch_g(clk_fetch_g),
    .clk_pair(clk_pair),
    .clk_quad(clk_quad),
    .clk_ring_g(clk_ring_g),
    .clk_pair_out(clk_pair_out),
    .rst_fetch_n(rst_fetch_n),
    .rst_pair_n(rst_pair_n),
    .rst_quad_n(rst_quad_n),
    .rst_ring_sync_n(rst_ring_sync_n),
    .video_reset_ring_n(video_reset_ring_n),
    .fetch_phase(fetch_phase),
    .pair_phase(pair_phase)
  );

  task automatic error(input string what);
    $display("CLOCK RESETS ERROR at %0t: %s", $time, what);
    errors++;
  endtask

  function automatic string rose_text(input bit rose);
    return rose ? "rose" : "did not rise";
  endfunction

  // Gated clock edges
  // clk_fetch_g, clk_pair and clk_quad are the clk_fetch pin with pulses removed, so each of their edges comes with
  // the same edge of the pin. In functional mode no divided clock pulses while rst_video_n is low.
  bit video_held = 1'b0;
  realtime fetch_gated_rise = -1.0;
  realtime pair_rise = -1.0;
  realtime quad_rise = -1.0;

  always @(posedge clk_fetch_g) begin
    if ($realtime != fetch_rise) error("clk_fetch_g rose away from a clk_fetch rising edge");
    fetch_gated_rise = $realtime;
  end

  always @(negedge clk_fetch_g) begin
    if ($realtime != fetch_fall) error("clk_fetch_g fell away from a clk_fetch falling edge");
  end

  always @(posedge clk_pair) begin
    if ($realtime != fetch_rise) error("clk_pair rose away from a clk_fetch rising edge");
    if (video_held && !test_mode) error("clk_pair rose while rst_video_n is low");
    pair_rise = $realtime;
  end

  always @(negedge clk_pair) begin
    if ($realtime != fetch_fall) error("clk_pair fell away from a clk_fetch falling edge");
  end

  always @(posedge clk_quad) begin
    if ($realtime != fetch_rise) error("clk_quad rose away from a clk_fetch rising edge");
    if (video_held && !test_mode) error("clk_quad rose while rst_video_n is low");
    quad_rise = $realtime;
  end

  always @(negedge clk_quad) begin
    if ($realtime != fetch_fall) error("clk_quad fell away from a clk_fetch falling edge");
  end

  // Forwarded clock edges
  // In functional mode clk_pair_out rises with every clk_pair edge and falls at the next clk_fetch edge. In test mode
  // it is the clk_fetch pin. The checks pause while the flop is upset on purpose.
  bit forward_upset = 1'b0;
  realtime forward_rise = -1.0;

  always @(posedge clk_pair_out) begin
    if (!forward_upset) begin
      if (test_mode && $realtime != fetch_rise)
        error("clk_pair_out rose away from a clk_fetch rising edge in test mode");
      if (!test_mode && $realtime != pair_rise) error("clk_pair_out rose without a clk_pair edge");
      if (!test_mode && video_held) error("clk_pair_out rose while rst_video_n is low");
    end
    forward_rise = $realtime;
  end

  always @(negedge clk_pair_out) begin
    if (!forward_upset && test_mode && $realtime != fetch_fall)
      error("clk_pair_out fell away from a clk_fetch falling edge in test mode");
    if (!forward_upset && !test_mode && rst_video_n && ($realtime != fetch_rise || forward_rise != previous_fetch_rise))
      error("clk_pair_out was not high for exactly one clk_fetch period");
  end

  // Ring clock
  // clk_ring_g follows clk_ring in functional mode and the clk_fetch pin in test mode.
  always @(clk_ring or clk_fetch or test_mode) begin
    #0.001;
    if (clk_ring_g !== (test_mode ? clk_fetch : clk_ring))
      error($sformatf("clk_ring_g %b with clk_ring %b, clk_fetch %b and test_mode %b", clk_ring_g, clk_ring,
                      clk_fetch, test_mode));
  end

  // Phases while running
  // At the falling edge after each clk_fetch edge: fetch_phase is 0 after a clk_quad edge and even after a clk_pair
  // edge, pair_phase is its upper bit, and clk_pair_out is high exactly after a clk_pair edge.
  bit pair_rose;
  bit quad_rose;
  logic [1:0] previous_phase;

  always @(negedge clk_fetch) begin
    pair_rose = pair_rise == fetch_rise;
    quad_rose = quad_rise == fetch_rise;
    if (!test_mode && rst_video_n && rst_quad_n === 1'b1) begin
      if (fetch_phase !== 2'(previous_phase + 2'd1))
        error($sformatf("fetch_phase %0d after %0d", fetch_phase, previous_phase));
      if ((fetch_phase === 2'd0) != quad_rose)
        error($sformatf("fetch_phase %0d at a clk_fetch edge where clk_quad %s", fetch_phase,
                        rose_text(quad_rose)));
      if ((fetch_phase[0] === 1'b0) != pair_rose)
        error($sformatf("fetch_phase %0d at a clk_fetch edge where clk_pair %s", fetch_phase,
                        rose_text(pair_rose)));
      if (pair_phase !== fetch_phase[1])
        error($sformatf("pair_phase %b with fetch_phase %0d", pair_phase, fetch_phase));
      if (clk_pair_out !== pair_rose)
        error($sformatf("clk_pair_out %b at a clk_fetch edge where clk_pair %s", clk_pair_out,
                        rose_text(pair_rose)));
    end
    previous_phase = fetch_phase;
  end

  // Resets
  // Every internal reset of a pin is low a moment after the pin falls, with no clock edge between.
  task automatic expect_resets(input bit video, input bit ring, input string when);
    if (video) begin
      if (rst_fetch_n !== 1'b0) error($sformatf("rst_fetch_n %b %s", rst_fetch_n, when));
      if (rst_pair_n !== 1'b0) error($sformatf("rst_pair_n %b %s", rst_pair_n, when));
      if (rst_quad_n !== 1'b0) error($sformatf("rst_quad_n %b %s", rst_quad_n, when));
      if (video_reset_ring_n !== 1'b0) error($sformatf("video_reset_ring_n %b %s", video_reset_ring_n, when));
    end
    if (ring && rst_ring_sync_n !== 1'b0) error($sformatf("rst_ring_sync_n %b %s", rst_ring_sync_n, when));
  endtask

  task automatic expect_running(input string when);
    if ({rst_fetch_n, rst_pair_n, rst_quad_n, video_reset_ring_n, rst_ring_sync_n} !== 5'b11111)
      error($sformatf("resets %b%b%b%b%b (fetch, pair, quad, video at ring, ring) %s", rst_fetch_n, rst_pair_n,
                      rst_quad_n, video_reset_ring_n, rst_ring_sync_n, when));
  endtask

  // Video reset asserted a given time after a clk_fetch rising edge, then held for some cycles
  task automatic assert_video(input real offset);
    @(posedge clk_fetch);
    #(offset);
    rst_video_n = 1'b0;
    #0.5;
    expect_resets(1, 0, "0.5 ns after rst_video_n fell");
    if (rst_ring_sync_n !== 1'b1) error("rst_ring_sync_n fell with rst_video_n");
    if (clk_pair_out !== 1'b0) error("clk_pair_out high 0.5 ns after rst_video_n fell");
    video_held = 1'b1;
    repeat (6) begin
      @(negedge clk_fetch);
      expect_resets(1, 0, "while rst_video_n is low");
      if (clk_pair_out !== 1'b0) error("clk_pair_out high while rst_video_n is low");
    end
  endtask

  // Edge table after a release at a clk_fetch falling edge: fetch domain after edge 2, first clk_pair, clk_quad and
  // clk_pair_out edge at edge 3, pair domain after edge 5, quad domain after edge 7
  task automatic check_fetch_edge(input int n);
    bit pair_expected;
    bit quad_expected;
    pair_expected = n >= 3 && (n - 3) % 2 == 0;
    quad_expected = n >= 3 && (n - 3) % 4 == 0;
    if (rst_fetch_n !== (n >= 2)) error($sformatf("rst_fetch_n %b after clk_fetch edge %0d", rst_fetch_n, n));
    if (rst_pair_n !== (n >= 5)) error($sformatf("rst_pair_n %b after clk_fetch edge %0d", rst_pair_n, n));
    if (rst_quad_n !== (n >= 7)) error($sformatf("rst_quad_n %b after clk_fetch edge %0d", rst_quad_n, n));
    if (pair_rose != pair_expected)
      error($sformatf("clk_pair %s at clk_fetch edge %0d", rose_text(pair_rose), n));
    if (quad_rose != quad_expected)
      error($sformatf("clk_quad %s at clk_fetch edge %0d", rose_text(quad_rose), n));
    if ((forward_rise == fetch_rise) != pair_expected || clk_pair_out !== pair_expected)
      error($sformatf("clk_pair_out %b after clk_fetch edge %0d", clk_pair_out, n));
    if (fetch_phase !== (n < 3 ? 2'd3 : 2'((n - 3) % 4)))
      error($sformatf("fetch_phase %0d after clk_fetch edge %0d", fetch_phase, n));
    if (pair_phase !== (n < 7 ? 1'b1 : 1'(((n - 3) / 2) % 2)))
      error($sformatf("pair_phase %b after clk_fetch edge %0d", pair_phase, n));
  endtask

  task automatic release_video();
    @(negedge clk_fetch);
    rst_video_n = 1'b1;
    video_held = 1'b0;
    fetch_edges = 0;
    ring_edges = 0;
    fork
      while (fetch_edges < 12) begin
        @(negedge clk_fetch);
        #0.1;
        check_fetch_edge(fetch_edges);
      end
      while (ring_edges < 4) begin
        @(negedge clk_ring);
        if (video_reset_ring_n !== (ring_edges >= 2))
          error($sformatf("video_reset_ring_n %b after clk_ring edge %0d", video_reset_ring_n, ring_edges));
      end
    join
  endtask

  // Ring reset alone: the video side runs on
  task automatic ring_reset(input real offset);
    @(posedge clk_ring);
    #(offset);
    rst_ring_n = 1'b0;
    #0.5;
    expect_resets(0, 1, "0.5 ns after rst_ring_n fell");
    repeat (3) @(negedge clk_ring);
    expect_resets(0, 1, "while rst_ring_n is low");
    if ({rst_fetch_n, rst_pair_n, rst_quad_n, video_reset_ring_n} !== 4'b1111) error("a video reset fell with rst_ring_n");
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_edges = 0;
    repeat (4) begin
      @(negedge clk_ring);
      if (rst_ring_sync_n !== (ring_edges >= 2))
        error($sformatf("rst_ring_sync_n %b after clk_ring edge %0d", rst_ring_sync_n, ring_edges));
    end
  endtask

  // Upset of the forwarded clock flop
  // The flop is inverted in the low half of a clk_fetch cycle, after or before a clk_pair edge. It must be back in
  // phase with clk_pair from the next clk_fetch edge, which the phase monitor checks.
  logic inverted_forward;

  task automatic upset_forward_clock(input bit after_pair_edge);
    @(negedge clk_fetch);
    #0.1;
    if (pair_rose != after_pair_edge) @(negedge clk_fetch);
    #1.0;
    forward_upset = 1'b1;
    inverted_forward = !u_clocks.forward_clock;
    force u_clocks.forward_clock = inverted_forward;
    #0.1;
    release u_clocks.forward_clock;
    repeat (2) @(posedge clk_fetch);
    #1.0;
    forward_upset = 1'b0;
    repeat (8) @(posedge clk_fetch);
  endtask

  // Test mode
  // Every clock output, clk_pair_out included, is the clk_fetch pin: high in the middle of its high half, low in the
  // middle of its low half, and one rising edge for each of the pin's.
  task automatic expect_test_clocks(input int cycles, input string when);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_fetch);
      #(FETCH_PERIOD / 4.0);
      if ({clk_fetch_g, clk_pair, clk_quad, clk_ring_g, clk_pair_out} !== 5'b11111)
        error($sformatf("clk_fetch_g %b clk_pair %b clk_quad %b clk_ring_g %b clk_pair_out %b in the high half %s",
                        clk_fetch_g, clk_pair, clk_quad, clk_ring_g, clk_pair_out, when));
      if (fetch_gated_rise != fetch_rise || pair_rise != fetch_rise || quad_rise != fetch_rise
          || forward_rise != fetch_rise)
        error($sformatf("a clock output missed a clk_fetch rising edge %s", when));
      @(negedge clk_fetch);
      #(FETCH_PERIOD / 4.0);
      if ({clk_fetch_g, clk_pair, clk_quad, clk_ring_g, clk_pair_out} !== 5'b00000)
        error($sformatf("clk_fetch_g %b clk_pair %b clk_quad %b clk_ring_g %b clk_pair_out %b in the low half %s",
                        clk_fetch_g, clk_pair, clk_quad, clk_ring_g, clk_pair_out, when));
    end
  endtask

  initial begin
    #1 rst_video_n = 1'b0;
    rst_ring_n = 1'b0;
    video_held = 1'b1;
    #200;
    rst_ring_n = 1'b1;

    // Functional mode: each release, then an assertion at a different place in the clk_pair and clk_quad cycles
    for (int k = 0; k < 4; k++) begin
      release_video();
      repeat (k) @(posedge clk_fetch);
      repeat (20) @(posedge clk_fetch);
      expect_running("in functional mode");
      assert_video(1.0 + 2.5 * k);
    end
    release_video();
    repeat (20) @(posedge clk_fetch);
    for (int k = 0; k < 2; k++) ring_reset(5.0 + 20.0 * k);
    expect_running("after the ring resets");
    upset_forward_clock(1'b1);
    upset_forward_clock(1'b0);
    expect_running("after the upsets");

    // Test mode: the gates open through their test enable alone and every reset pin acts at once
    rst_video_n = 1'b0;
    rst_ring_n = 1'b0;
    video_held = 1'b1;
    @(negedge clk_fetch);
    test_mode = 1'b1;
    expect_test_clocks(4, "in test mode with both resets low");
    #2.0;
    rst_video_n = 1'b1;
    rst_ring_n = 1'b1;
    video_held = 1'b0;
    #0.5;
    expect_running("0.5 ns after both pins rose in test mode");
    expect_test_clocks(5, "in test mode");
    #3.0;
    rst_video_n = 1'b0;
    video_held = 1'b1;
    #0.5;
    expect_resets(1, 0, "0.5 ns after rst_video_n fell in test mode");
    rst_ring_n = 1'b0;
    #0.5;
    expect_resets(1, 1, "0.5 ns after both pins fell in test mode");

    // Back to functional mode with both resets held
    @(negedge clk_fetch);
    test_mode = 1'b0;
    repeat (4) @(posedge clk_fetch);
    rst_ring_n = 1'b1;
    release_video();
    repeat (20) @(posedge clk_fetch);
    expect_running("after test mode");

    if (errors == 0) begin
      $display("CLOCK RESETS PASS");
    end else begin
      $display("CLOCK RESETS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
