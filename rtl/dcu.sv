// Tunduru-DCU scanout engine, top level
module dcu
  import dcu_pkg::*;
#(
  parameter int REGIONS = 6,
  parameter logic [5:0] NODE_ID = 6'h05
) (
  input  logic clk_fetch,
  input  logic clk_ring,
  input  logic rst_video_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  output logic [1:0] m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [1:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  output logic [47:0] pix_data,
  output logic pix_de,
  output logic pix_hsync,
  output logic pix_vsync,
  output logic clk_pair_out,

  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,

  output logic fault_translation,
  output logic fault_underrun,
  output logic fault_crc,
  output logic fault_bus
);

  // Clocks, resets and phases
  logic clk_fetch_g;
  logic clk_pair;
  logic clk_quad;
  logic clk_ring_g;
  logic rst_fetch_n;
  logic rst_pair_n;
  logic rst_quad_n;
  logic rst_ring_sync_n;
  logic video_reset_ring_n;
  logic [1:0] fetch_phase;
  logic pair_phase;

  // Configuration
  config_t active_cfg;
  config_t pending_cfg;
  region_cfg_t active_regions [REGIONS];
  logic active_valid;
  logic pending_valid;

  // AXI traffic
  logic [1:0] burst_req_valid;
  logic [31:8] burst_req_addr0;
  logic [31:8] burst_req_addr1;
  logic [1:0] burst_req_taken;
  logic walk_req_valid;
  logic [31:4] walk_req_addr;
  logic walk_rsp_valid;
  logic walk_rsp_error;
  logic [127:0] walk_rsp_data;
  logic [1:0] fifo_wr_valid;
  logic [127:0] fifo_wr_data;
  logic bus_error_pair;
  logic bus_error_quad;

  // Translation
  logic tlb_write_enable;
  logic [8:0] tlb_write_address;
  logic [31:0] tlb_write_data;
  logic tlb_read_enable;
  logic [8:0] tlb_read_address;
  logic tlb_read_done;
  logic tlb_read_retry;
  logic [31:0] tlb_read_data;
  logic [15:0] display_seq0;
  logic [15:0] display_seq1;
  logic [15:0] completed_seq0;
  logic [15:0] completed_seq1;
  logic decision_valid;
  logic decision_accept;
  logic [1:0] decision_refused;
  logic [1:0] translation_fault;

  // FIFO and read side
  logic [2:0] credit_return0;
  logic [2:0] credit_return1;
  logic [1:0] line_flag_valid;
  logic [1:0] line_flag_blank;
  logic [1:0] line_flag_dropped;
  logic [63:0] base_pair;
  logic [63:0] overlay_pair;
  logic base_show;
  logic overlay_show;
  logic [1:0] underrun_pair;
  logic [1:0] underrun_quad;
  logic [47:0] blend_pair;

  // Display timing
  logic read_active;
  logic read_odd;
  logic read_line_start;
  logic [10:0] pair_x;
  logic [10:0] line_y;
  logic pair_visible;
  logic vblank_pair;
  logic video_de;
  logic video_hsync;
  logic video_vsync;
  logic deadline_valid;
  logic [10:0] deadline_line;
  logic vblank_valid;
  logic timing_running;

  // CRC results
  logic crc_done;
  logic [REGIONS-1:0] crc_mismatch;
  logic [31:0] crc_value [REGIONS];
  logic crc_fault_pair;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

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

  dcu_ring #(
    .REGIONS(REGIONS),
    .NODE_ID(NODE_ID)
  ) u_ring (
    .clk_ring(clk_ring_g),
    .rst_ring_n(rst_ring_sync_n),
    .video_reset_ring_n(video_reset_ring_n),
    .clk_quad(clk_quad),
    .rst_quad_n(rst_quad_n),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .pending_valid(pending_valid),
    .pending_cfg(pending_cfg),
    .active_valid(active_valid),
    .active_cfg(active_cfg),
    .active_regions(active_regions),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .decision_refused(decision_refused),
    .translation_fault(translation_fault),
    .bus_error_quad(bus_error_quad),
    .underrun_quad(underrun_quad),
    .vblank_valid(vblank_valid),
    .crc_done(crc_done),
    .crc_mismatch(crc_mismatch),
    .crc_value(crc_value)
  );

  dcu_axi u_axi (
    .clk_fetch(clk_fetch_g),
    .rst_fetch_n(rst_fetch_n),
    .fetch_phase(fetch_phase),
    .scan_en(scan_en),
    .burst_req_valid(burst_req_valid),
    .burst_req_addr0(burst_req_addr0),
    .burst_req_addr1(burst_req_addr1),
    .burst_req_taken(burst_req_taken),
    .walk_req_valid(walk_req_valid),
    .walk_req_addr(walk_req_addr),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_error(walk_rsp_error),
    .walk_rsp_data(walk_rsp_data),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_data(fifo_wr_data),
    .bus_error_pair(bus_error_pair),
    .bus_error_quad(bus_error_quad)
  );

  dcu_request u_request (
    .clk_quad(clk_quad),
    .rst_quad_n(rst_quad_n),
    .scan_en(scan_en),
    .active_cfg(active_cfg),
    .active_valid(active_valid),
    .deadline_valid(deadline_valid),
    .deadline_line(deadline_line),
    .display_seq0(display_seq0),
    .display_seq1(display_seq1),
    .completed_seq0(completed_seq0),
    .completed_seq1(completed_seq1),
    .tlb_read_enable(tlb_read_enable),
    .tlb_read_address(tlb_read_address),
    .tlb_read_done(tlb_read_done),
    .tlb_read_retry(tlb_read_retry),
    .tlb_read_data(tlb_read_data),
    .burst_req_valid(burst_req_valid),
    .burst_req_addr0(burst_req_addr0),
    .burst_req_addr1(burst_req_addr1),
    .burst_req_taken(burst_req_taken),
    .credit_return0(credit_return0),
    .credit_return1(credit_return1),
    .line_flag_valid(line_flag_valid),
    .line_flag_blank(line_flag_blank),
    .line_flag_dropped(line_flag_dropped),
    .translation_fault(translation_fault)
  );

  dcu_walker u_walker (
    .clk_quad(clk_quad),
    .rst_quad_n(rst_quad_n),
    .scan_en(scan_en),
    .active_cfg(active_cfg),
    .active_valid(active_valid),
    .pending_cfg(pending_cfg),
    .pending_valid(pending_valid),
    .deadline_valid(deadline_valid),
    .deadline_line(deadline_line),
    .vblank_valid(vblank_valid),
    .walk_req_valid(walk_req_valid),
    .walk_req_addr(walk_req_addr),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_error(walk_rsp_error),
    .walk_rsp_data(walk_rsp_data),
    .tlb_write_enable(tlb_write_enable),
    .tlb_write_address(tlb_write_address),
    .tlb_write_data(tlb_write_data),
    .display_seq0(display_seq0),
    .display_seq1(display_seq1),
    .completed_seq0(completed_seq0),
    .completed_seq1(completed_seq1),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .decision_refused(decision_refused)
  );

  dcu_tlb u_tlb (
    .clk_quad(clk_quad),
    .rst_quad_n(rst_quad_n),
    .scan_en(scan_en),
    .write_enable(tlb_write_enable),
    .write_address(tlb_write_address),
    .write_data(tlb_write_data),
    .read_enable(tlb_read_enable),
    .read_address(tlb_read_address),
    .read_done(tlb_read_done),
    .read_retry(tlb_read_retry),
    .read_data(tlb_read_data)
  );

  // Plane 0 is the base, plane 1 the overlay
  dcu_fifo u_fifo0 (
    .clk_fetch(clk_fetch_g),
    .rst_fetch_n(rst_fetch_n),
    .fetch_phase(fetch_phase),
    .fifo_wr_valid(fifo_wr_valid[0]),
    .fifo_wr_data(fifo_wr_data),
    .clk_pair(clk_pair),
    .rst_pair_n(rst_pair_n),
    .pair_phase(pair_phase),
    .scan_en(scan_en),
    .line_flag_valid(line_flag_valid[0]),
    .line_flag_blank(line_flag_blank[0]),
    .line_flag_dropped(line_flag_dropped[0]),
    .read_active(read_active),
    .read_odd(read_odd),
    .read_line_start(read_line_start),
    .pair_data(base_pair),
    .pair_show(base_show),
    .underrun_pair(underrun_pair[0]),
    .underrun_quad(underrun_quad[0]),
    .credit_return(credit_return0)
  );

  dcu_fifo u_fifo1 (
    .clk_fetch(clk_fetch_g),
    .rst_fetch_n(rst_fetch_n),
    .fetch_phase(fetch_phase),
    .fifo_wr_valid(fifo_wr_valid[1]),
    .fifo_wr_data(fifo_wr_data),
    .clk_pair(clk_pair),
    .rst_pair_n(rst_pair_n),
    .pair_phase(pair_phase),
    .scan_en(scan_en),
    .line_flag_valid(line_flag_valid[1]),
    .line_flag_blank(line_flag_blank[1]),
    .line_flag_dropped(line_flag_dropped[1]),
    .read_active(read_active),
    .read_odd(read_odd),
    .read_line_start(read_line_start),
    .pair_data(overlay_pair),
    .pair_show(overlay_show),
    .underrun_pair(underrun_pair[1]),
    .underrun_quad(underrun_quad[1]),
    .credit_return(credit_return1)
  );

  dcu_blend u_blend (
    .clk_pair(clk_pair),
    .rst_pair_n(rst_pair_n),
    .scan_en(scan_en),
    .alpha(active_cfg.alpha),
    .base_pair(base_pair),
    .base_show(base_show),
    .overlay_pair(overlay_pair),
    .overlay_show(overlay_show),
    .blend_pair(blend_pair)
  );

  dcu_timing u_timing (
    .clk_pair(clk_pair),
    .rst_pair_n(rst_pair_n),
    .pair_phase(pair_phase),
    .scan_en(scan_en),
    .active_cfg(active_cfg),
    .active_valid(active_valid),
    .read_active(read_active),
    .read_odd(read_odd),
    .read_line_start(read_line_start),
    .pair_x(pair_x),
    .line_y(line_y),
    .pair_visible(pair_visible),
    .vblank_pair(vblank_pair),
    .video_de(video_de),
    .video_hsync(video_hsync),
    .video_vsync(video_vsync),
    .deadline_valid(deadline_valid),
    .deadline_line(deadline_line),
    .vblank_valid(vblank_valid),
    .timing_running(timing_running)
  );

  dcu_crc #(
    .REGIONS(REGIONS)
  ) u_crc (
    .clk_pair(clk_pair),
    .rst_pair_n(rst_pair_n),
    .pair_phase(pair_phase),
    .scan_en(scan_en),
    .active_regions(active_regions),
    .pair_x(pair_x),
    .line_y(line_y),
    .pair_visible(pair_visible),
    .vblank_pair(vblank_pair),
    .pix_data(pix_data),
    .crc_done(crc_done),
    .crc_mismatch(crc_mismatch),
    .crc_value(crc_value),
    .crc_fault_pair(crc_fault_pair)
  );

  dcu_pixel_out u_pixel_out (
    .clk_pair(clk_pair),
    .rst_pair_n(rst_pair_n),
    .pair_phase(pair_phase),
    .blend_pair(blend_pair),
    .video_de(video_de),
    .video_hsync(video_hsync),
    .video_vsync(video_vsync),
    .translation_fault(translation_fault),
    .underrun_pair(underrun_pair),
    .bus_error_pair(bus_error_pair),
    .crc_fault_pair(crc_fault_pair),
    .pix_data(pix_data),
    .pix_de(pix_de),
    .pix_hsync(pix_hsync),
    .pix_vsync(pix_vsync),
    .fault_translation(fault_translation),
    .fault_underrun(fault_underrun),
    .fault_crc(fault_crc),
    .fault_bus(fault_bus)
  );

endmodule
