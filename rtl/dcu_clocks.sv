// Clock unit. Three identical clock gates on the clk_fetch pin start the video trees: the clk_fetch gate is always
// open, the clk_pair gate opens for every second clk_fetch edge and the clk_quad gate for every fourth, so each
// divided clock is clk_fetch with pulses removed and every clk_quad edge is also a clk_pair and a clk_fetch edge. The
// gate enables come from a counter on the clk_fetch tree and stay off while the fetch domain is in reset. The
// forwarded clk_pair_out is a flop on the clk_fetch tree loaded from the clk_pair gate's enable.
module dcu_clocks (
  input  logic clk_fetch,
  input  logic clk_ring,
  input  logic rst_video_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic clk_fetch_g,
  output logic clk_pair,
  output logic clk_quad,
  output logic clk_ring_g,
  output logic clk_pair_out,
  output logic rst_fetch_n,
  output logic rst_pair_n,
  output logic rst_quad_n,
  output logic rst_ring_sync_n,
  output logic video_reset_ring_n,
  output logic [1:0] fetch_phase,
  output logic pair_phase
);

  logic [1:0] gate_count;
  logic pair_enable;
  logic quad_enable;
  logic forward_clock;
  logic fetch_reset_sync_n;
  logic pair_reset_sync_n;
  logic quad_reset_sync_n;
  logic ring_reset_sync_n;
  logic video_reset_sync_n;

  // Video clock gates
  // The test enable opens every gate in test mode, so all three trees then carry the clk_fetch pin.
  dcu_clock_gate u_fetch_gate (
    .clk(clk_fetch),
    .enable(1'b1),
    .test_enable(test_mode),
    .gated_clk(clk_fetch_g)
  );

  dcu_clock_gate u_pair_gate (
    .clk(clk_fetch),
    .enable(pair_enable),
    .test_enable(test_mode),
    .gated_clk(clk_pair)
  );

  dcu_clock_gate u_quad_gate (
    .clk(clk_fetch),
    .enable(quad_enable),
    .test_enable(test_mode),
    .gated_clk(clk_quad)
  );

  // Ring test mux
  dcu_clock_mux u_ring_mux (
    .clk0(clk_ring),
    .clk1(clk_fetch),
    .select(test_mode),
    .clk(clk_ring_g)
  );

  // Gate enables
  // The count is 0 ahead of the first clk_fetch edge after the fetch reset ends, so that edge is the first clk_pair and
  // clk_quad edge, where the divider flops rose before. The enables take the synchronizer's output itself, not the
  // scan bypass, so they open exactly one edge after it releases.
  always_ff @(posedge clk_fetch_g or negedge rst_fetch_n) begin
    if (!rst_fetch_n) begin
      gate_count <= 2'd0;
    end else begin
      gate_count <= gate_count - 2'd1;
    end
  end

  assign pair_enable = fetch_reset_sync_n && !gate_count[0];
  assign quad_enable = fetch_reset_sync_n && gate_count == 2'd0;

  // Forwarded clock
  // The flop is high for the clk_fetch cycle after each edge that the clk_pair gate passes, so an upset lasts one
  // cycle. In test mode the port carries the flop's own clk_fetch leaf instead.
  always_ff @(posedge clk_fetch_g or negedge rst_fetch_n) begin
    if (!rst_fetch_n) begin
      forward_clock <= 1'b0;
    end else begin
      forward_clock <= pair_enable;
    end
  end

  dcu_clock_mux u_forward_mux (
    .clk0(forward_clock),
    .clk1(clk_fetch_g),
    .select(test_mode),
    .clk(clk_pair_out)
  );

  // Reset synchronizers
  // The pair and quad synchronizers see no edge until the gates open, so they release at fixed clk_fetch edges.
  dcu_sync u_fetch_reset_sync (
    .clk(clk_fetch_g),
    .rst_n(rst_video_n),
    .d(1'b1),
    .q(fetch_reset_sync_n)
  );

  dcu_sync u_pair_reset_sync (
    .clk(clk_pair),
    .rst_n(rst_video_n),
    .d(1'b1),
    .q(pair_reset_sync_n)
  );

  dcu_sync u_quad_reset_sync (
    .clk(clk_quad),
    .rst_n(rst_video_n),
    .d(1'b1),
    .q(quad_reset_sync_n)
  );

  dcu_sync u_ring_reset_sync (
    .clk(clk_ring_g),
    .rst_n(rst_ring_n),
    .d(1'b1),
    .q(ring_reset_sync_n)
  );

  dcu_sync u_video_reset_ring_sync (
    .clk(clk_ring_g),
    .rst_n(rst_video_n),
    .d(1'b1),
    .q(video_reset_sync_n)
  );

  // Scan bypass of the synchronizers
  assign rst_fetch_n = test_mode ? rst_video_n : fetch_reset_sync_n;
  assign rst_pair_n = test_mode ? rst_video_n : pair_reset_sync_n;
  assign rst_quad_n = test_mode ? rst_video_n : quad_reset_sync_n;
  assign rst_ring_sync_n = test_mode ? rst_ring_n : ring_reset_sync_n;
  assign video_reset_ring_n = test_mode ? rst_video_n : video_reset_sync_n;

  // Phase counters
  // The first clk_fetch edge after reset starts a clk_quad cycle, so fetch_phase leaves reset at 3 and pair_phase at 1.
  always_ff @(posedge clk_fetch_g or negedge rst_fetch_n) begin
    if (!rst_fetch_n) begin
      fetch_phase <= 2'd3;
    end else begin
      fetch_phase <= fetch_phase + 2'd1;
    end
  end

  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      pair_phase <= 1'b1;
    end else begin
      pair_phase <= ~pair_phase;
    end
  end

  // Phase checks
  // They run at the falling edge of the pin, when the counters and the forwarded clock have settled. The phase
  // counters count the other way from the gate count, and the forwarded clock is high exactly after a clk_pair edge.
  always_ff @(negedge clk_fetch) begin
    if (rst_fetch_n && !test_mode) begin
      assert (fetch_phase == ~gate_count);
      assert (forward_clock == !fetch_phase[0]);
    end
    if (rst_pair_n && !test_mode) begin
      assert (pair_phase == fetch_phase[1]);
    end
  end

  // The gate enables are still those of the cycle before the edge here.
  always_ff @(posedge clk_quad) begin
    assert (test_mode || pair_enable);
  end

endmodule
