// Video side of the register file, on clk_quad. A commit toggle from the ring loads the held set as pending, and the
// walker's flip decision at vertical blank either makes it active or drops it; the first commit after a video reset is
// made active at once. Event counters run here, and a fixed time after each vertical blank they are frozen into a
// snapshot that the ring side copies through the status toggle.
module dcu_ring_video
  import dcu_pkg::*;
#(
  parameter int REGIONS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic commit_toggle,
  input  config_t hold_cfg,
  input  region_cfg_t [REGIONS-1:0] hold_regions,
  output logic commit_ack,
  output logic pending_valid,
  output config_t pending_cfg,
  output logic active_valid,
  output config_t active_cfg,
  output region_cfg_t [REGIONS-1:0] active_regions,
  input  logic decision_valid,
  input  logic decision_accept,
  input  logic [1:0] decision_refused,
  input  logic [1:0] translation_fault,
  input  logic bus_error_quad,
  input  logic [1:0] underrun_quad,
  input  logic vblank_valid,
  input  logic crc_done,
  input  logic [REGIONS-1:0] crc_mismatch,
  input  logic [REGIONS-1:0][31:0] crc_value,
  output status_t status_snapshot,
  output logic [REGIONS-1:0][31:0] status_crc,
  output logic status_toggle,
  input  logic status_seen
);

  // A snapshot follows vertical blank by this many clk_quad cycles, about half a line, so that the flip decision and
  // the CRC compare of the frame are both in it.
  localparam logic [7:0] SNAPSHOT_DELAY = 8'd255;

  region_cfg_t [REGIONS-1:0] pending_regions;
  status_t counts;
  logic video_running;
  logic [1:0] flip_accepted;
  logic [1:0] flip_refused;
  logic [9:0] crc_mismatch_last;
  logic [15:0] frame_count;
  logic [1:0][15:0] refused_count;
  logic [1:0][15:0] translation_fault_count;
  logic [1:0][15:0] underrun_count;
  logic [15:0] bus_error_count;
  logic [15:0] crc_fault_count;

  logic clear_banks;
  logic pending_clk;
  logic active_clk;
  logic snapshot_clk;
  logic commit_toggle_quad;
  logic commit_seen;
  logic commit_new;
  logic pending_loaded;
  logic decided;
  logic take;
  logic [1:0] flip_requested;
  logic status_seen_quad;
  logic status_idle;
  logic [7:0] snapshot_timer;
  logic snapshot_due;
  logic snapshot_take;

  // Reset sweep
  // The active gate is held open for the first edges after reset, so that a two-state simulation that starts in reset,
  // with no reset edge, still loads its reset values. The extra load after reset copies reset values only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_banks <= 1'b1;
    end else begin
      clear_banks <= 1'b0;
    end
  end

  // Commit toggle
  dcu_sync u_commit_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_toggle),
    .q(commit_toggle_quad)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
    end else begin
      commit_seen <= commit_toggle_quad;
    end
  end

  assign commit_new = commit_toggle_quad ^ commit_seen;

  // Pending set
  dcu_clock_gate u_pending_gate (
    .clk(clk),
    .enable(commit_new),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_cfg <= CONFIG_RESET;
      pending_regions <= '0;
    end else begin
      pending_cfg <= hold_cfg;
      pending_regions <= hold_regions;
    end
  end

  // Decision
  assign decided = pending_loaded && active_valid && decision_valid;
  assign take = pending_loaded && (!active_valid || (decision_valid && decision_accept));
  assign pending_valid = pending_loaded && active_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_loaded <= 1'b0;
      active_valid <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (commit_new) begin
        pending_loaded <= 1'b1;
      end else if (take || decided) begin
        pending_loaded <= 1'b0;
      end
      if (take) begin
        active_valid <= 1'b1;
      end
      if (take || decided) begin
        commit_ack <= ~commit_ack;
      end
    end
  end

  // Active set
  dcu_clock_gate u_active_gate (
    .clk(clk),
    .enable(take || clear_banks),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_cfg <= CONFIG_RESET;
      active_regions <= '0;
    end else begin
      active_cfg <= pending_cfg;
      active_regions <= pending_regions;
    end
  end

  // Flip requests, for the status bits
  assign flip_requested[0] = pending_cfg.plane_enable[0]
                             && (!active_cfg.plane_enable[0] || pending_cfg.plane[0] != active_cfg.plane[0]);
  assign flip_requested[1] = pending_cfg.plane_enable[1]
                             && (!active_cfg.plane_enable[1] || pending_cfg.plane[1] != active_cfg.plane[1]);

  // Status bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_running <= 1'b0;
      flip_accepted <= 2'b00;
      flip_refused <= 2'b00;
      crc_mismatch_last <= 10'h000;
    end else begin
      video_running <= active_valid;
      if (decided) begin
        flip_accepted <= decision_accept ? flip_requested : 2'b00;
        flip_refused <= decision_accept ? 2'b00 : decision_refused;
      end
      if (crc_done) begin
        crc_mismatch_last <= 10'(crc_mismatch);
      end
    end
  end

  // Event counters
  // The frame count wraps, every other count saturates.
  dcu_event_counter #(
    .SATURATE(1'b0)
  ) u_frame_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(vblank_valid),
    .count(frame_count)
  );

  for (genvar p = 0; p < 2; p++) begin : plane
    dcu_event_counter u_refused_counter (
      .clk(clk),
      .rst_n(rst_n),
      .increment(decided && !decision_accept && decision_refused[p]),
      .count(refused_count[p])
    );

    dcu_event_counter u_translation_fault_counter (
      .clk(clk),
      .rst_n(rst_n),
      .increment(translation_fault[p]),
      .count(translation_fault_count[p])
    );

    dcu_event_counter u_underrun_counter (
      .clk(clk),
      .rst_n(rst_n),
      .increment(underrun_quad[p]),
      .count(underrun_count[p])
    );
  end

  dcu_event_counter u_bus_error_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(bus_error_quad),
    .count(bus_error_count)
  );

  dcu_event_counter u_crc_fault_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(crc_done && |crc_mismatch),
    .count(crc_fault_count)
  );

  assign counts = {video_running, flip_accepted, flip_refused, crc_mismatch_last, frame_count, refused_count,
                   translation_fault_count, underrun_count, bus_error_count, crc_fault_count};

  // Snapshot timing
  dcu_sync u_status_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_seen),
    .q(status_seen_quad)
  );

  assign status_idle = status_toggle == status_seen_quad;
  assign snapshot_take = snapshot_due && status_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_timer <= 8'd0;
      snapshot_due <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      if (vblank_valid) begin
        snapshot_timer <= SNAPSHOT_DELAY;
      end else if (snapshot_timer != 8'd0) begin
        snapshot_timer <= snapshot_timer - 8'd1;
      end
      if (snapshot_timer == 8'd1) begin
        snapshot_due <= 1'b1;
      end else if (snapshot_take) begin
        snapshot_due <= 1'b0;
      end
      if (snapshot_take) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

  // Snapshot registers
  // They change only while the status toggle is settled, so the ring side always copies a stable set. They have no
  // reset and no load in reset, because the ring side may still be copying them in the first clk_ring edges after
  // the video reset falls.
  dcu_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_take),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= counts;
    status_crc <= crc_value;
  end

endmodule
