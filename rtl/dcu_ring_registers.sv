// Ring side of the register file. Staging registers take ring writes, and a commit copies them into hold registers
// and flips the commit toggle. The hold registers stay untouched until the video side has decided the commit, and the
// status copies are reloaded whenever the video side flips its status toggle. The hold registers and status copies
// have no reset and the handshake flops only the video one, so a reset stops commits and copies at the first edge
// that sees it, before any register that feeds them changes.
module dcu_ring_registers
  import dcu_pkg::*;
#(
  parameter int REGIONS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic video_reset_n,
  input  logic scan_en,
  input  logic register_write,
  input  logic [7:0] register_address,
  input  logic [15:0] register_write_data,
  output logic [15:0] register_read_data,
  output config_t hold_cfg,
  output region_cfg_t [REGIONS-1:0] hold_regions,
  output logic commit_toggle,
  input  logic commit_ack,
  input  status_t status_snapshot,
  input  logic [REGIONS-1:0][31:0] status_crc,
  input  logic status_toggle,
  output logic status_seen
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_REFUSED_0 = 8'h05;
  localparam logic [7:0] ADDR_REFUSED_1 = 8'h06;
  localparam logic [7:0] ADDR_TRANSLATION_FAULTS_0 = 8'h07;
  localparam logic [7:0] ADDR_TRANSLATION_FAULTS_1 = 8'h08;
  localparam logic [7:0] ADDR_UNDERRUNS_0 = 8'h09;
  localparam logic [7:0] ADDR_UNDERRUNS_1 = 8'h0A;
  localparam logic [7:0] ADDR_BUS_ERRORS = 8'h0B;
  localparam logic [7:0] ADDR_CRC_FAULTS = 8'h0C;
  localparam logic [7:0] ADDR_CRC_MISMATCH_HI = 8'h0D;
  localparam logic [7:0] ADDR_H_TOTAL = 8'h10;
  localparam logic [7:0] ADDR_H_SYNC_START = 8'h11;
  localparam logic [7:0] ADDR_H_SYNC_END = 8'h12;
  localparam logic [7:0] ADDR_V_ACTIVE = 8'h13;
  localparam logic [7:0] ADDR_V_TOTAL = 8'h14;
  localparam logic [7:0] ADDR_V_SYNC_START = 8'h15;
  localparam logic [7:0] ADDR_V_SYNC_END = 8'h16;
  localparam logic [7:0] ADDR_ALPHA = 8'h17;
  localparam logic [7:0] ADDR_PLANE = 8'h20;
  localparam logic [7:0] ADDR_REGION = 8'h40;
  localparam logic [7:0] ADDR_CRC = 8'hA0;

  localparam logic [10:0] H_TOTAL_MIN = 11'd1000;
  localparam logic [7:0] STRIDE_MIN = 8'd30;
  localparam logic [7:0] STRIDE_MAX = 8'd32;

  config_t staging_cfg;
  logic [1:0] staging_enable;
  logic [7:0] staging_alpha;
  panel_cfg_t staging_panel;
  plane_cfg_t [1:0] staging_planes;
  region_cfg_t [REGIONS-1:0] staging_regions;
  status_t status_copy;
  status_t status_view;
  logic [REGIONS-1:0][31:0] crc_copy;
  logic [REGIONS-1:0][31:0] crc_view;
  logic status_valid;
  logic [1:0][15:0] plane_read_data;
  logic [REGIONS-1:0][15:0] region_read_data;
  logic [15:0] common_read_data;

  logic ring_reset_late_n;
  logic staging_rst_n;
  logic staging_clk;
  logic hold_clk;
  logic status_clk;
  logic clear_banks;
  logic staging_write;
  logic commit_write;
  logic commit_ack_ring;
  logic commit_pending;
  logic commit_start;
  logic auto_commit;
  logic status_toggle_ring;
  logic status_toggle_late;
  logic status_load;
  logic [10:0] written_h_total;
  logic [10:0] written_v_active;
  logic [5:0] written_stride;

  // Write clamps
  assign written_h_total = register_write_data[10:0] < H_TOTAL_MIN ? H_TOTAL_MIN : register_write_data[10:0];
  assign written_v_active = register_write_data[10:0] == 11'd0 ? 11'd1 : register_write_data[10:0];

  always_comb begin
    if (register_write_data[7:0] < STRIDE_MIN) begin
      written_stride = STRIDE_MIN[5:0];
    end else if (register_write_data[7:0] > STRIDE_MAX) begin
      written_stride = STRIDE_MAX[5:0];
    end else begin
      written_stride = register_write_data[5:0];
    end
  end

  // Reset timing
  // Both resets arrive here falling just after a clk_ring edge (dcu_ring delays them). The staging registers are
  // cleared one edge later and the handshake flops at the first edge that sees the reset, which is where commits and
  // copies stop, so no load meets a register that is being cleared.
  always_ff @(posedge clk) begin
    ring_reset_late_n <= rst_n;
  end

  assign staging_rst_n = rst_n || ring_reset_late_n;

  // Reset sweep
  // A two-state simulation that starts with the reset already low gives no reset edge, so the staging registers would
  // keep their start values. Their gate is held open for the first edges after reset, and they take their reset on a
  // clock.
  always_ff @(posedge clk or negedge staging_rst_n) begin
    if (!staging_rst_n) begin
      clear_banks <= 1'b1;
    end else begin
      clear_banks <= 1'b0;
    end
  end

  // Staging registers
  assign staging_write = register_write && register_address != ADDR_COMMIT;

  dcu_clock_gate u_staging_gate (
    .clk(clk),
    .enable(staging_write || clear_banks),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk or negedge staging_rst_n) begin
    if (!staging_rst_n) begin
      staging_enable <= 2'b00;
      staging_alpha <= 8'hFF;
      staging_panel <= PANEL_RESET;
    end else if (staging_write) begin
      case (register_address)
        ADDR_CONTROL: staging_enable <= register_write_data[1:0];
        ADDR_H_TOTAL: staging_panel.h_total <= written_h_total;
        ADDR_H_SYNC_START: staging_panel.h_sync_start <= register_write_data[10:0];
        ADDR_H_SYNC_END: staging_panel.h_sync_end <= register_write_data[10:0];
        ADDR_V_ACTIVE: staging_panel.v_active <= written_v_active;
        ADDR_V_TOTAL: staging_panel.v_total <= register_write_data[10:0];
        ADDR_V_SYNC_START: staging_panel.v_sync_start <= register_write_data[10:0];
        ADDR_V_SYNC_END: staging_panel.v_sync_end <= register_write_data[10:0];
        ADDR_ALPHA: staging_alpha <= register_write_data[7:0];
        default: ;
      endcase
    end
  end

  assign staging_cfg = {staging_enable, staging_planes, staging_alpha, staging_panel};

  for (genvar p = 0; p < 2; p++) begin : plane
    localparam logic [7:0] ADDRESS = ADDR_PLANE + 8'(8 * p);

    plane_cfg_t staging;

    always_ff @(posedge staging_clk or negedge staging_rst_n) begin
      if (!staging_rst_n) begin
        staging <= PLANE_RESET;
      end else if (staging_write) begin
        case (register_address)
          ADDRESS: staging.base[15:8] <= register_write_data[15:8];
          ADDRESS + 8'd1: staging.base[31:16] <= register_write_data;
          ADDRESS + 8'd2: staging.pt_base[15:12] <= register_write_data[15:12];
          ADDRESS + 8'd3: staging.pt_base[31:16] <= register_write_data;
          ADDRESS + 8'd4: staging.stride <= written_stride;
          default: ;
        endcase
      end
    end

    assign staging_planes[p] = staging;

    always_comb begin
      case (register_address)
        ADDRESS: plane_read_data[p] = {staging.base[15:8], 8'h00};
        ADDRESS + 8'd1: plane_read_data[p] = staging.base[31:16];
        ADDRESS + 8'd2: plane_read_data[p] = {staging.pt_base[15:12], 12'h000};
        ADDRESS + 8'd3: plane_read_data[p] = staging.pt_base[31:16];
        ADDRESS + 8'd4: plane_read_data[p] = {10'h000, staging.stride};
        default: plane_read_data[p] = 16'h0000;
      endcase
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : region
    localparam logic [7:0] ADDRESS = ADDR_REGION + 8'(8 * r);
    localparam logic [7:0] CRC_ADDRESS = ADDR_CRC + 8'(2 * r);

    region_cfg_t staging;

    always_ff @(posedge staging_clk or negedge staging_rst_n) begin
      if (!staging_rst_n) begin
        staging <= '0;
      end else if (staging_write) begin
        case (register_address)
          ADDRESS: staging.x_start <= register_write_data[9:0];
          ADDRESS + 8'd1: staging.x_end <= register_write_data[10:0];
          ADDRESS + 8'd2: staging.y_start <= register_write_data[10:0];
          ADDRESS + 8'd3: staging.y_end <= register_write_data[10:0];
          ADDRESS + 8'd4: staging.reference[15:0] <= register_write_data;
          ADDRESS + 8'd5: staging.reference[31:16] <= register_write_data;
          ADDRESS + 8'd6: staging.enable <= register_write_data[0];
          default: ;
        endcase
      end
    end

    assign staging_regions[r] = staging;

    always_comb begin
      case (register_address)
        ADDRESS: region_read_data[r] = {6'h00, staging.x_start};
        ADDRESS + 8'd1: region_read_data[r] = {5'h00, staging.x_end};
        ADDRESS + 8'd2: region_read_data[r] = {5'h00, staging.y_start};
        ADDRESS + 8'd3: region_read_data[r] = {5'h00, staging.y_end};
        ADDRESS + 8'd4: region_read_data[r] = staging.reference[15:0];
        ADDRESS + 8'd5: region_read_data[r] = staging.reference[31:16];
        ADDRESS + 8'd6: region_read_data[r] = {15'h0000, staging.enable};
        CRC_ADDRESS: region_read_data[r] = crc_view[r][15:0];
        CRC_ADDRESS + 8'd1: region_read_data[r] = crc_view[r][31:16];
        default: region_read_data[r] = 16'h0000;
      endcase
    end
  end

  // Commit toggle
  // The toggle is cleared by the video reset alone, so a ring reset can neither create nor lose a commit. The first
  // cycle after a video reset commits the staging registers by itself, their reset values while the ring is in reset.
  // Only the edge at which the staging registers start to clear holds a commit back.
  dcu_sync u_commit_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(commit_ack),
    .q(commit_ack_ring)
  );

  assign commit_pending = commit_toggle ^ commit_ack_ring;
  assign commit_write = register_write && register_address == ADDR_COMMIT && register_write_data[0];
  assign commit_start = (rst_n || !ring_reset_late_n) && video_reset_n
                        && (auto_commit || (commit_write && !commit_pending));

  always_ff @(posedge clk) begin
    if (!video_reset_n) begin
      auto_commit <= 1'b1;
      commit_toggle <= 1'b0;
    end else if (commit_start) begin
      auto_commit <= 1'b0;
      commit_toggle <= ~commit_toggle;
    end
  end

  // Hold registers
  // No reset here, because a ring reset must not touch a commit that the video side has not taken yet.
  dcu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(commit_start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cfg <= staging_cfg;
    hold_regions <= staging_regions;
  end

  // Status copies
  // The snapshot keeps its value through a video reset. The status toggle is cleared by it, and the extra stage makes
  // that change reach the copy enable only after the enable has been stopped.
  dcu_sync u_status_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_toggle),
    .q(status_toggle_ring)
  );

  always_ff @(posedge clk) begin
    if (!video_reset_n) begin
      status_toggle_late <= 1'b0;
      status_seen <= 1'b0;
    end else begin
      status_toggle_late <= status_toggle_ring;
      status_seen <= status_toggle_late;
    end
  end

  assign status_load = video_reset_n && status_toggle_late != status_seen;

  dcu_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_copy <= status_snapshot;
    crc_copy <= status_crc;
  end

  // The copies have no reset. They read as 0 after a ring reset until the next snapshot arrives.
  always_ff @(posedge clk or negedge staging_rst_n) begin
    if (!staging_rst_n) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end
  end

  assign status_view = status_valid ? status_copy : '0;
  assign crc_view = status_valid ? crc_copy : '0;

  // Read multiplexer
  // Every address selects at most one source, so the plane and region parts are ORed in.
  always_comb begin
    case (register_address)
      ADDR_ID: common_read_data = ID_VALUE;
      ADDR_CONTROL: common_read_data = {14'h0000, staging_enable};
      ADDR_COMMIT: common_read_data = {15'h0000, commit_pending && video_reset_n};
      ADDR_STATUS: common_read_data = {status_view.crc_mismatch[7:0], 3'b000, status_view.flip_refused,
                                       status_view.flip_accepted, status_view.video_running};
      ADDR_FRAME_COUNT: common_read_data = status_view.frame_count;
      ADDR_REFUSED_0: common_read_data = status_view.refused[0];
      ADDR_REFUSED_1: common_read_data = status_view.refused[1];
      ADDR_TRANSLATION_FAULTS_0: common_read_data = status_view.translation_faults[0];
      ADDR_TRANSLATION_FAULTS_1: common_read_data = status_view.translation_faults[1];
      ADDR_UNDERRUNS_0: common_read_data = status_view.underruns[0];
      ADDR_UNDERRUNS_1: common_read_data = status_view.underruns[1];
      ADDR_BUS_ERRORS: common_read_data = status_view.bus_errors;
      ADDR_CRC_FAULTS: common_read_data = status_view.crc_faults;
      ADDR_CRC_MISMATCH_HI: common_read_data = {14'h0000, status_view.crc_mismatch[9:8]};
      ADDR_H_TOTAL: common_read_data = {5'h00, staging_panel.h_total};
      ADDR_H_SYNC_START: common_read_data = {5'h00, staging_panel.h_sync_start};
      ADDR_H_SYNC_END: common_read_data = {5'h00, staging_panel.h_sync_end};
      ADDR_V_ACTIVE: common_read_data = {5'h00, staging_panel.v_active};
      ADDR_V_TOTAL: common_read_data = {5'h00, staging_panel.v_total};
      ADDR_V_SYNC_START: common_read_data = {5'h00, staging_panel.v_sync_start};
      ADDR_V_SYNC_END: common_read_data = {5'h00, staging_panel.v_sync_end};
      ADDR_ALPHA: common_read_data = {8'h00, staging_alpha};
      default: common_read_data = 16'h0000;
    endcase
  end

  always_comb begin
    register_read_data = common_read_data | plane_read_data[0] | plane_read_data[1];
    for (int r = 0; r < REGIONS; r++) begin
      register_read_data = register_read_data | region_read_data[r];
    end
  end

endmodule
