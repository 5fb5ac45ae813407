// Register ring unit: the ring node and both sides of the register file
module dcu_ring
  import dcu_pkg::*;
#(
  parameter int REGIONS = 8,
  parameter logic [5:0] NODE_ID = 6'h05
) (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic video_reset_ring_n,
  input  logic clk_quad,
  input  logic rst_quad_n,
  input  logic scan_en,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  output logic pending_valid,
  output config_t pending_cfg,
  output logic active_valid,
  output config_t active_cfg,
  output region_cfg_t active_regions [REGIONS],
  input  logic decision_valid,
  input  logic decision_accept,
  input  logic [1:0] decision_refused,
  input  logic [1:0] translation_fault,
  input  logic bus_error_quad,
  input  logic [1:0] underrun_quad,
  input  logic vblank_valid,
  input  logic crc_done,
  input  logic [REGIONS-1:0] crc_mismatch,
  input  logic [31:0] crc_value [REGIONS]
);

  logic ring_reset_delayed_n;
  logic video_reset_delayed_n;
  logic ring_logic_rst_n;
  logic video_logic_rst_n;
  logic register_write;
  logic [7:0] register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;
  config_t hold_cfg;
  region_cfg_t [REGIONS-1:0] hold_regions;
  region_cfg_t [REGIONS-1:0] active_regions_packed;
  logic [REGIONS-1:0][31:0] crc_value_packed;
  logic commit_toggle;
  logic commit_ack;
  status_t status_snapshot;
  logic [REGIONS-1:0][31:0] status_crc;
  logic status_toggle;
  logic status_seen;

  // Region arrays are packed inside the unit
  for (genvar r = 0; r < REGIONS; r++) begin : region
    assign active_regions[r] = active_regions_packed[r];
    assign crc_value_packed[r] = crc_value[r];
  end

  // Ring-side resets
  // The framing and the register file see each reset fall two clk_ring edges after its synchronizer, always just
  // after an edge, and rise with it, so the release timing is unchanged. The hold registers, the status copies and the
  // handshake flops are each outside one of the resets, and what they load must not change between edges.
  dcu_sync u_ring_reset_delay (
    .clk(clk_ring),
    .rst_n(1'b1),
    .d(rst_ring_n),
    .q(ring_reset_delayed_n)
  );

  dcu_sync u_video_reset_delay (
    .clk(clk_ring),
    .rst_n(1'b1),
    .d(video_reset_ring_n),
    .q(video_reset_delayed_n)
  );

  assign ring_logic_rst_n = rst_ring_n || ring_reset_delayed_n;
  assign video_logic_rst_n = video_reset_ring_n || video_reset_delayed_n;

  dcu_ring_node #(
    .NODE_ID(NODE_ID)
  ) u_node (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .frame_rst_n(ring_logic_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data)
  );

  dcu_ring_registers #(
    .REGIONS(REGIONS)
  ) u_registers (
    .clk(clk_ring),
    .rst_n(ring_logic_rst_n),
    .video_reset_n(video_logic_rst_n),
    .scan_en(scan_en),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .hold_cfg(hold_cfg),
    .hold_regions(hold_regions),
    .commit_toggle(commit_toggle),
    .commit_ack(commit_ack),
    .status_snapshot(status_snapshot),
    .status_crc(status_crc),
    .status_toggle(status_toggle),
    .status_seen(status_seen)
  );

  dcu_ring_video #(
    .REGIONS(REGIONS)
  ) u_video (
    .clk(clk_quad),
    .rst_n(rst_quad_n),
    .scan_en(scan_en),
    .commit_toggle(commit_toggle),
    .hold_cfg(hold_cfg),
    .hold_regions(hold_regions),
    .commit_ack(commit_ack),
    .pending_valid(pending_valid),
    .pending_cfg(pending_cfg),
    .active_valid(active_valid),
    .active_cfg(active_cfg),
    .active_regions(active_regions_packed),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .decision_refused(decision_refused),
    .translation_fault(translation_fault),
    .bus_error_quad(bus_error_quad),
    .underrun_quad(underrun_quad),
    .vblank_valid(vblank_valid),
    .crc_done(crc_done),
    .crc_mismatch(crc_mismatch),
    .crc_value(crc_value_packed),
    .status_snapshot(status_snapshot),
    .status_crc(status_crc),
    .status_toggle(status_toggle),
    .status_seen(status_seen)
  );

endmodule
