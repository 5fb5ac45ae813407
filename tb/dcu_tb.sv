// Self-checking top-level testbench of the scanout engine
`timescale 1ns / 1ps

module dcu_tb;
  import dcu_tb_pkg::*;

  // Clocks and resets
  real period_ns = 11.337;
  logic clk_fetch = 0;
  logic clk_ring = 0;
  logic rst_video_n = 1;
  logic rst_ring_n;
  logic test_mode = 0;

  // Ports
  logic [1:0] m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [1:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [47:0] pix_data;
  logic pix_de;
  logic pix_hsync;
  logic pix_vsync;
  logic clk_pair_out;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic fault_translation;
  logic fault_underrun;
  logic fault_crc;
  logic fault_bus;
  logic [7:0] scan_out;

  dcu dut (
    .clk_fetch(clk_fetch),
    .clk_ring(clk_ring),
    .rst_video_n(rst_video_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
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
    .pix_data(pix_data),
    .pix_de(pix_de),
    .pix_hsync(pix_hsync),
    .pix_vsync(pix_vsync),
    .clk_pair_out(clk_pair_out),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .fault_translation(fault_translation),
    .fault_underrun(fault_underrun),
    .fault_crc(fault_crc),
    .fault_bus(fault_bus)
  );

  axi_memory memory (
    .clk(clk_fetch),
    .rst_n(rst_video_n),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  // In test mode the ring runs on clk_fetch, so the master follows it there
  wire ring_master_clk = test_mode ? clk_fetch : clk_ring;

  ring_master ring (
    .clk(ring_master_clk),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid)
  );

  pixel_checker pixels (
    .clk_pair(clk_pair_out),
    .clk_fetch(clk_fetch),
    .rst_n(rst_video_n),
    .data(pix_data),
    .de(pix_de),
    .hsync(pix_hsync),
    .vsync(pix_vsync),
    .fault_translation(fault_translation),
    .fault_underrun(fault_underrun),
    .fault_crc(fault_crc),
    .fault_bus(fault_bus)
  );

  string test_name;
  int unsigned errors = 0;
  int region_count = 0;
  longint unsigned fetch_cycles = 0;
  logic [4:0] last_decision = 0;
  int refused_expected [2] = '{0, 0};

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.337;
    forever #(period_ns / 2.0) clk_fetch = ~clk_fetch;
  end

  // clk_ring starts at an offset that no multiple of clk_fetch matches
  initial begin
    #7.3;
    forever #20.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_fetch) fetch_cycles++;

  // Error responses given before each snapshot could have been taken
  int unsigned bus_before_snapshot = 0;
  int unsigned bus_base = 0;
  always @(negedge clk_pair_out) begin
    if (pixels.locked && pixels.v == pixels.v_active - 1 && pixels.h == pixels.h_total - 30)
      bus_before_snapshot = memory.error_events;
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    errors++;
  endfunction

  // Image shown in a frame, from the last scheduled change at or before it
  function automatic int image_of(input int frame);
    for (int f = frame; f >= 0; f--) begin
      if (pixels.schedule.exists(f)) return pixels.schedule[f];
    end
    return pixels.schedule.exists(0) ? pixels.schedule[0] : 0;
  endfunction

  // Bursts of each plane in display order: frame, line and burst of the next one expected
  int burst_frame [2] = '{0, 0};
  int burst_line [2] = '{0, 0};
  int burst_index [2] = '{0, 0};

  function automatic bit next_fetched_line(input int plane);
    for (int k = 0; k < 4 * MAX_LINES; k++) begin
      if (burst_line[plane] >= pixels.v_active) begin
        burst_frame[plane]++;
        burst_line[plane] = 0;
      end
      if (!pixels.mask_bit(image_of(burst_frame[plane]), WORD_BLANK + 4 * plane, burst_line[plane])) return 1;
      burst_line[plane]++;
    end
    return 0;
  endfunction

  function automatic void check_burst(input int plane, input logic [31:0] address);
    int image;
    logic [31:0] expected;
    if (burst_index[plane] == 0 && !next_fetched_line(plane)) begin
      fail($sformatf("burst %08h for plane %0d, which has no line to fetch", address, plane));
      return;
    end
    image = image_of(burst_frame[plane]);
    expected = physical(image_word(image, WORD_PT_BASE + plane),
                        image_word(image, WORD_BASE + plane) + 32'(burst_line[plane]) * (image_word(image, WORD_STRIDE + plane) << 8)
                        + 32'(256 * burst_index[plane]));
    if (address != expected)
      fail($sformatf("plane %0d burst %08h, expected burst %0d of line %0d of frame %0d at %08h", plane, address,
                     burst_index[plane], burst_line[plane], burst_frame[plane], expected));
    burst_index[plane]++;
    if (burst_index[plane] == 30) begin
      burst_index[plane] = 0;
      burst_line[plane]++;
    end
  endfunction

  always @(negedge clk_fetch) begin
    if (!rst_video_n) begin
      burst_frame = '{0, 0};
      burst_line = '{0, 0};
      burst_index = '{0, 0};
    end
    while (memory.plane_requests.size() > 0) begin
      logic [33:0] request;
      request = memory.plane_requests.pop_front();
      check_burst(int'(request[33:32]), request[31:0]);
    end
  end

  // Each error response gets its fault_bus pulse within 8 clk_pair cycles of its last beat
  always @(negedge clk_pair_out) begin
    realtime window;
    window = 8.5 * 2.0 * period_ns;
    if (fault_bus && pixels.first_reset_done) begin
      if (memory.error_times.size() == 0 || $realtime - memory.error_times[0] > window)
        fail("fault_bus pulse with no error response in the 8 cycles before it");
      while (memory.error_times.size() > 0 && $realtime - memory.error_times[0] <= window && $realtime > memory.error_times[0])
        void'(memory.error_times.pop_front());
    end
    if (memory.error_times.size() > 0 && $realtime - memory.error_times[0] > window + 2.0 * period_ns) begin
      fail("error response with no fault_bus pulse within 8 cycles");
      void'(memory.error_times.pop_front());
    end
  end

  // After rst_video_n rises: rready low at the first clk_fetch edge, clk_pair_out first high at the third
  int release_edges = 99;
  always @(posedge clk_fetch or negedge rst_video_n) begin
    if (!rst_video_n) release_edges = 0;
    else if (release_edges < 99) release_edges++;
  end
  always @(negedge clk_fetch) begin
    if (rst_video_n && release_edges >= 1 && release_edges <= 3 && test_mode) begin
      if (!m_axi_rready) fail($sformatf("m_axi_rready low after clk_fetch edge %0d of the video reset's end in test mode", release_edges));
    end else if (rst_video_n && release_edges >= 1 && release_edges <= 3) begin
      if (release_edges == 1 && m_axi_rready) fail("m_axi_rready high at the first clk_fetch edge after the video reset");
      if (release_edges == 3 && !m_axi_rready) fail("m_axi_rready still low after the third clk_fetch edge after the video reset");
      if (clk_pair_out !== (release_edges == 3)) fail($sformatf("clk_pair_out %b after clk_fetch edge %0d of the video reset's end", clk_pair_out, release_edges));
    end
  end

  function automatic logic [31:0] image_word(input int image, input int index);
    return pixels.images[image * RECORD_WORDS + index];
  endfunction

  // Waits

  function automatic longint position(input int frame, input int line, input int pair);
    return (longint'(frame) + 1) * pixels.v_total * pixels.h_total + longint'(line) * pixels.h_total + pair;
  endfunction

  task automatic wait_pin(input int frame, input int line, input int pair);
    longint unsigned start;
    start = fetch_cycles;
    while (!(pixels.locked && position(pixels.frame, pixels.v, pixels.h) >= position(frame, line, pair))) begin
      @(negedge clk_fetch);
      if (fetch_cycles - start > 400000) begin
        fail($sformatf("timeout waiting for frame %0d line %0d pair %0d", frame, line, pair));
        end_run();
      end
    end
  endtask

  // Register access

  task automatic write_image(input int image, input bit edges, input int enabled_regions, input int wrong_region);
    ring.write(REG_CONTROL, 16'(image_word(image, WORD_ENABLES)));
    ring.write(REG_ALPHA, 16'(image_word(image, WORD_ALPHA)));
    for (int p = 0; p < 2; p++) begin
      logic [31:0] base;
      logic [31:0] pt_base;
      base = image_word(image, WORD_BASE + p);
      pt_base = image_word(image, WORD_PT_BASE + p);
      ring.write(REG_PLANE + 8'(8 * p), base[15:0]);
      ring.write(REG_PLANE + 8'(8 * p + 1), base[31:16]);
      ring.write(REG_PLANE + 8'(8 * p + 2), pt_base[15:0]);
      ring.write(REG_PLANE + 8'(8 * p + 3), pt_base[31:16]);
      ring.write(REG_PLANE + 8'(8 * p + 4), 16'(image_word(image, WORD_STRIDE + p)));
    end
    ring.write(REG_H_TOTAL, 16'(pixels.h_total));
    ring.write(REG_H_TOTAL + 1, 16'(pixels.h_sync_start));
    ring.write(REG_H_TOTAL + 2, 16'(pixels.h_sync_end));
    ring.write(REG_H_TOTAL + 3, 16'(pixels.v_active));
    ring.write(REG_H_TOTAL + 4, 16'(pixels.v_total));
    ring.write(REG_H_TOTAL + 5, 16'(pixels.v_sync_start));
    ring.write(REG_H_TOTAL + 6, 16'(pixels.v_sync_end));
    for (int r = 0; r < region_count; r++) begin
      int x_start;
      int x_end;
      int y_start;
      int y_end;
      logic [31:0] reference;
      logic [7:0] address;
      region_bounds(edges, r, pixels.v_active, x_start, x_end, y_start, y_end);
      reference = image_word(image, (edges ? WORD_EDGE_CRC : WORD_BAND_CRC) + r);
      if (r == wrong_region) reference = reference ^ 32'h0000_0001;
      address = REG_REGION + 8'(8 * r);
      ring.write(address, 16'(x_start));
      ring.write(address + 1, 16'(x_end));
      ring.write(address + 2, 16'(y_start));
      ring.write(address + 3, 16'(y_end));
      ring.write(address + 4, reference[15:0]);
      ring.write(address + 5, reference[31:16]);
      ring.write(address + 6, 16'(r < enabled_regions));
    end

    // Read-back of the staging copy
    ring.expect_read(REG_PLANE + 1, image_word(image, WORD_BASE)[31:16], "BASE_HI");
    ring.expect_read(REG_PLANE, {image_word(image, WORD_BASE)[15:8], 8'h00}, "BASE_LO");
    ring.expect_read(REG_PLANE + 8 + 2, {image_word(image, WORD_PT_BASE + 1)[15:12], 12'h000}, "PT_BASE_LO");
    ring.expect_read(REG_PLANE + 8 + 4, 16'(image_word(image, WORD_STRIDE + 1)), "STRIDE");
    ring.expect_read(REG_CONTROL, 16'(image_word(image, WORD_ENABLES)), "CONTROL");
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    ring.read(address, value);
  endtask

  task automatic wait_commit_free();
    logic [15:0] value;
    for (int k = 0; k < 2000; k++) begin
      read_register(REG_COMMIT, value);
      if (!value[0]) return;
      repeat (20) @(negedge clk_ring);
    end
    fail("commit never decided");
    end_run();
  endtask

  task automatic commit();
    logic [15:0] value;
    wait_commit_free();
    ring.write(REG_COMMIT, 16'h0001);
    read_register(REG_COMMIT, value);
    if (!value[0]) fail("COMMIT does not read pending right after the write");
  endtask

  // Number of CRC regions, found from which region registers read back
  task automatic probe_regions();
    logic [15:0] value;
    region_count = 0;
    for (int r = 0; r < MAX_REGIONS; r++) begin
      ring.write(REG_REGION + 8'(8 * r) + 1, 16'h0155);
      read_register(REG_REGION + 8'(8 * r) + 1, value);
      if (value == 16'h0155) region_count = r + 1;
      else if (value != 16'h0000) fail($sformatf("region %0d X_END read %04h", r, value));
    end
    if (region_count < 6) fail($sformatf("only %0d CRC regions answer", region_count));
  endtask

  // Snapshot after a frame: counts, decision bits and CRC values
  task automatic check_snapshot(input int frame, input int image, input bit edges, input int enabled_regions,
                                input logic [7:0] mismatch_mask, input bit check_crc_values);
    logic [15:0] value;
    int unsigned bus_low;
    int unsigned bus_high;
    wait_pin(frame, pixels.v_active + 1, 100);
    bus_low = bus_before_snapshot - bus_base;
    bus_high = memory.error_events - bus_base;

    ring.expect_read(REG_FRAME_COUNT, 16'(frame + 1), "FRAME_COUNT");
    read_register(REG_STATUS, value);
    if (value !== {mismatch_mask, 3'b000, last_decision})
      fail($sformatf("STATUS %04h after frame %0d, expected %04h", value, frame, {mismatch_mask, 3'b000, last_decision}));
    for (int p = 0; p < 2; p++) begin
      ring.expect_read(REG_TRANSLATION_FAULTS + 8'(p), 16'(pixels.expected_translation[p]), $sformatf("TRANSLATION_FAULTS_%0d", p));
      ring.expect_read(REG_UNDERRUNS + 8'(p), 16'(pixels.expected_underruns[p]), $sformatf("UNDERRUNS_%0d", p));
      ring.expect_read(REG_REFUSED + 8'(p), 16'(refused_expected[p]), $sformatf("REFUSED_%0d", p));
    end
    ring.expect_read(REG_CRC_FAULTS, 16'(pixels.expected_crc_faults), "CRC_FAULTS");
    read_register(REG_BUS_ERRORS, value);
    if (int'(value) < int'(bus_low) || int'(value) > int'(bus_high))
      fail($sformatf("BUS_ERRORS %0d, memory answered %0d to %0d with an error", value, bus_low, bus_high));
    if (check_crc_values) begin
      for (int r = 0; r < region_count; r++) begin
        logic [15:0] high;
        logic [31:0] expected;
        expected = image_word(image, (edges ? WORD_EDGE_CRC : WORD_BAND_CRC) + r);
        read_register(REG_CRC + 8'(2 * r), value);
        read_register(REG_CRC + 8'(2 * r + 1), high);
        if ({high, value} !== expected) fail($sformatf("region %0d CRC %08h after frame %0d, model %08h", r, {high, value}, frame, expected));
      end
    end
  endtask

  // Decision bits of STATUS: accepted planes in [2:1], refused planes in [4:3]
  function automatic logic [4:0] decision(input bit accepted, input logic [1:0] planes);
    return accepted ? {2'b00, planes, 1'b1} : {planes, 2'b00, 1'b1};
  endfunction

  // Planes that request a flip going from one image to another: enabled, and newly enabled or moved
  function automatic logic [1:0] flipping(input int from, input int to);
    logic [1:0] planes;
    for (int p = 0; p < 2; p++) begin
      bit moved;
      moved = image_word(from, WORD_BASE + p) != image_word(to, WORD_BASE + p)
              || image_word(from, WORD_PT_BASE + p) != image_word(to, WORD_PT_BASE + p)
              || image_word(from, WORD_STRIDE + p) != image_word(to, WORD_STRIDE + p);
      planes[p] = image_word(to, WORD_ENABLES)[p] && (moved || !image_word(from, WORD_ENABLES)[p]);
    end
    return planes;
  endfunction

  // Start-up: ring first, then the video side on the staged image

  task automatic set_panel(input int lines, input int h_total, input int blank_lines = 4);
    pixels.v_active = lines;
    pixels.v_total = lines + blank_lines;
    pixels.v_sync_start = lines + 1;
    pixels.v_sync_end = lines + 2;
    pixels.h_total = h_total;
    pixels.h_sync_start = h_total - 32;
    pixels.h_sync_end = h_total - 16;
  endtask

  task automatic release_video(input int image);
    @(negedge clk_fetch);
    rst_video_n = 1;
    last_decision = 5'b00001;
    refused_expected = '{0, 0};
    pixels.schedule[0] = image;
  endtask

  task automatic video_reset(input int cycles);
    @(negedge clk_fetch);
    rst_video_n = 0;
    bus_base = memory.error_events;
    repeat (cycles) @(negedge clk_fetch);
  endtask

  task automatic power_up(input int image, input bit edges, input int enabled_regions);
    repeat (8) @(posedge clk_fetch);
    ring.hold_reset(4);
    ring.expect_read(REG_ID, ID_VALUE, "ID");
    probe_regions();
    write_image(image, edges, enabled_regions, -1);
    release_video(image);
  endtask

  // Runs

  // Both planes stay inside one 4 MB region each, so the walker needs its L1 entries only once
  task automatic check_l1_kept(input int unsigned table_reads);
    if (memory.table_reads != table_reads)
      fail($sformatf("the walker read L1 entries %0d times after the first frame, with no L1 region change",
                     memory.table_reads - table_reads));
  endtask

  task automatic run_workload();
    set_panel(16, 1000);
    power_up(IMG_WORKLOAD, 0, MAX_REGIONS);
    for (int f = 0; f < 3; f++) begin
      if (f == 1) begin
        wait_pin(1, 2, 0);
        ring.foreign_traffic(12);
      end
      check_snapshot(f, IMG_WORKLOAD, 0, region_count, 8'h00, 1);
    end
  endtask

  // Frame wraps of a 144-page plane, then flips every frame between buffers 256 pages apart
  task automatic run_wrap();
    int unsigned table_reads;
    set_panel(72, 1000);
    power_up(IMG_WRAP_A, 0, MAX_REGIONS);
    check_snapshot(0, IMG_WRAP_A, 0, region_count, 8'h00, 1);
    table_reads = memory.table_reads;
    for (int f = 1; f < 3; f++) begin
      int next;
      next = f % 2 == 1 ? IMG_WRAP_B : IMG_WRAP_A;
      wait_pin(f, 0, 50);
      write_image(next, 0, region_count, -1);
      commit();
      pixels.schedule[f + 1] = next;
      last_decision = decision(1, flipping(IMG_WRAP_A, IMG_WRAP_B));
      check_snapshot(f, f % 2 == 1 ? IMG_WRAP_A : IMG_WRAP_B, 0, region_count, 8'h00, 1);
    end
    check_snapshot(3, IMG_WRAP_A, 0, region_count, 8'h00, 1);
    check_l1_kept(table_reads);
  endtask

  // A flip whose frame lies 8 MB from the shown one: its second L2 beat is held past the decision,
  // so its first lines are translated and the rest are not
  task automatic refused_flip(input int frame, input int shown, input int wanted, input int plane);
    logic [1:0] planes;
    wait_pin(frame, 0, 50);
    memory.arm_hold(l2_beat_address(image_word(wanted, WORD_PT_BASE + plane), image_word(wanted, WORD_BASE + plane) + 32'h4000), 0);
    write_image(wanted, 0, MAX_REGIONS, -1);
    commit();
    wait_pin(frame, pixels.v_active, 200);
    if (!memory.hold_caught) fail("the walker never read the held L2 beat before the decision");
    memory.release_hold();
    planes = flipping(shown, wanted);
    last_decision = decision(0, planes);
    refused_expected[0] += int'(planes[0]);
    refused_expected[1] += int'(planes[1]);
    check_snapshot(frame, shown, 0, region_count, 8'h00, 1);
  endtask

  // Committed in the vertical blank before the frame, at least 8 lines before its decision
  task automatic accepted_flip(input int frame, input int shown, input int wanted);
    wait_pin(frame - 1, pixels.v_active + 1, 100);
    write_image(wanted, 0, MAX_REGIONS, -1);
    commit();
    pixels.schedule[frame + 1] = wanted;
    last_decision = decision(1, flipping(shown, wanted));
    check_snapshot(frame, shown, 0, region_count, 8'h00, 1);
  endtask

  // Flips accepted, refused with the new set's references, and requested in vertical blank
  task automatic run_flip();
    set_panel(8, 1000);
    power_up(IMG_FLIP_0, 0, MAX_REGIONS);
    wait_pin(-1, pixels.v_sync_start, 0);
    accepted_flip(0, IMG_FLIP_0, IMG_FLIP_1);
    refused_flip(1, IMG_FLIP_1, IMG_FLIP_FAR, 0);
    check_snapshot(2, IMG_FLIP_1, 0, region_count, 8'h00, 1);

    // Requested after the decision point, so decided one frame later
    write_image(IMG_FLIP_0, 0, MAX_REGIONS, -1);
    commit();
    pixels.schedule[4] = IMG_FLIP_0;
    last_decision = decision(1, flipping(IMG_FLIP_1, IMG_FLIP_0));
    check_snapshot(3, IMG_FLIP_1, 0, region_count, 8'h00, 1);

    // Overlay flips refused, the second with the base plane switched off, then the base plane back on
    refused_flip(4, IMG_FLIP_0, IMG_OVERLAY_FAR, 1);
    accepted_flip(5, IMG_FLIP_0, IMG_OVERLAY_ONLY);
    refused_flip(6, IMG_OVERLAY_ONLY, IMG_OVERLAY_FAR, 1);
    accepted_flip(7, IMG_OVERLAY_ONLY, IMG_FLIP_0);
    check_snapshot(8, IMG_FLIP_0, 0, region_count, 8'h00, 1);
  endtask

  // A refused flip to a frame 8 MB away leaves cache entries whose tags match the shown frame. The walk back over
  // the shown frame is held at line 0's second page, the first page of an L2 beat, so line 0 must be blank.
  task automatic run_rewalk();
    logic [31:0] base;
    logic [31:0] far;
    logic [31:0] page_table;
    base = image_word(IMG_REWALK, WORD_BASE);
    far = image_word(IMG_REWALK_FAR, WORD_BASE);
    page_table = image_word(IMG_REWALK, WORD_PT_BASE);
    set_panel(8, 1000);
    power_up(IMG_REWALK, 0, 0);
    check_snapshot(0, IMG_REWALK, 0, region_count, 8'h00, 1);

    // Far frame walked up to its sixth page, then held past the decision
    wait_pin(1, 0, 50);
    memory.arm_hold(l2_beat_address(page_table, far + 32'h5000), 0);
    write_image(IMG_REWALK_FAR, 0, 0, -1);
    commit();
    wait_pin(1, pixels.v_active, 200);
    if (!memory.hold_caught) fail("the walker never read the far frame's held L2 beat before the decision");
    memory.release_hold();
    last_decision = decision(0, flipping(IMG_REWALK, IMG_REWALK_FAR));
    refused_expected[0]++;

    // Walk back, with the beat of line 0's second page answered after the deadline
    memory.arm_hold(l2_beat_address(page_table, base + 32'h1000), 0);
    pixels.schedule[2] = IMG_REWALK_LATE;
    pixels.schedule[3] = IMG_REWALK;
    wait_pin(1, pixels.v_total - 1, 100);
    if (!memory.hold_caught) fail("line 0's second page was not being walked again at its deadline");
    memory.release_hold();
    check_snapshot(1, IMG_REWALK, 0, region_count, 8'h00, 1);
    check_snapshot(2, IMG_REWALK_LATE, 0, region_count, 8'h00, 1);
    check_snapshot(3, IMG_REWALK, 0, region_count, 8'h00, 1);
  endtask

  // The overlay is switched off by a commit that arrives while the overlay's first walk of the shown frame waits on a
  // held L2 beat. The shown frame keeps its overlay, and the next frame has none.
  task automatic run_overlay_off();
    logic [31:0] first_beat;
    first_beat = l2_beat_address(image_word(IMG_FLIP_1, WORD_PT_BASE + 1), image_word(IMG_FLIP_1, WORD_BASE + 1));
    set_panel(8, 1000);
    memory.arm_hold(first_beat, 0);
    power_up(IMG_FLIP_1, 0, MAX_REGIONS);

    write_image(IMG_BASE_ONLY, 0, MAX_REGIONS, -1);
    commit();
    pixels.schedule[1] = IMG_BASE_ONLY;
    last_decision = decision(1, flipping(IMG_FLIP_1, IMG_BASE_ONLY));

    // The beat is answered once the video side has the set, more than a line before line 0's deadline
    repeat (50) @(negedge clk_ring);
    if (!memory.hold_caught) fail("the overlay's first L2 beat was not requested before the commit arrived");
    if (pixels.locked && position(pixels.frame, pixels.v, pixels.h) >= position(-1, pixels.v_total - 2, 0))
      fail("the commit arrived too late to meet the held walk");
    memory.release_hold();

    check_snapshot(0, IMG_FLIP_1, 0, region_count, 8'h00, 1);
    check_snapshot(1, IMG_BASE_ONLY, 0, region_count, 8'h00, 1);
  endtask

  // Scan capture on one clock: the reset pins act directly, and the automatic commit takes a fixed number of edges
  task automatic run_test_mode();
    int earlier;

    // test_mode changes while both resets hold, so no clock switch reaches running logic or a running checker
    wait (!rst_video_n && !rst_ring_n);
    @(negedge clk_fetch);
    test_mode = 1;
    ring.dropped_edges = 0;
    pixels.test_mode = 1;
    repeat (8) @(posedge clk_fetch);

    // A read sampled at the first edge after the ring reset is served
    @(posedge clk_fetch);
    earlier = ring.answers.size();
    ring.reset_cycles = 4;
    ring.idle(4);
    ring.packet(2'b10, NODE_ID, REG_ID, 16'h0000, 0);
    ring.drain();
    if (ring.answers.size() != earlier + 1 || ring.answers[earlier] !== ID_VALUE)
      fail("no ID answer to a read at the first edge after the ring reset in test mode");

    // COMMIT after each of three video resets, sampled at edges of both parities
    for (int offset = 0; offset < 3; offset++) begin
      int first;
      longint unsigned release_cycle;
      ring.expect_read(REG_COMMIT, 16'h0000, "COMMIT in video reset in test mode");
      first = ring.answers.size();
      ring.idle(offset);
      for (int k = 0; k < 8; k++) ring.packet(2'b10, NODE_ID, REG_COMMIT, 16'h0000, k % 2);
      @(negedge clk_fetch);
      rst_video_n = 1;
      release_cycle = ring.cycle;
      ring.drain();
      if (ring.answers.size() != first + 8) fail($sformatf("%0d of 8 COMMIT reads answered in test mode", ring.answers.size() - first));
      for (int k = first; k < ring.answers.size(); k++) begin
        longint unsigned edge_number;
        edge_number = ring.answer_cycles[k] - release_cycle;
        if (ring.answers[k] !== 16'(edge_number >= 2 && edge_number <= 7))
          fail($sformatf("COMMIT %04h at clk_fetch edge %0d after the video reset in test mode", ring.answers[k], edge_number));
      end
      video_reset(4);
    end

    // Back to functional mode with both resets held, then one frame
    ring.reset_cycles = 1000000;
    repeat (4) @(negedge clk_fetch);
    test_mode = 0;
    ring.dropped_edges = 2;
    @(negedge clk_fetch);
    pixels.test_mode = 0;
    set_panel(8, 1000);
    power_up(IMG_FLIP_0, 0, MAX_REGIONS);
    check_snapshot(0, IMG_FLIP_0, 0, region_count, 8'h00, 1);
  endtask

  // Ring reset with traffic in its drop window and a read served at the first edge after it
  task automatic ring_reset_mid_traffic(input int frame);
    logic [15:0] value;
    wait_pin(frame, 3, 200);
    ring.reset_then_read(4, REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first read after the ring reset gave %04h", value));
    ring.expect_read(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT right after a ring reset");
    ring.expect_read(REG_COMMIT, 16'h0000, "COMMIT after a ring reset");
    ring.expect_read(REG_CONTROL, 16'h0000, "CONTROL staging after a ring reset");
    ring.expect_read(REG_H_TOTAL, 16'd1000, "H_TOTAL staging after a ring reset");
    ring.expect_read(REG_PLANE + 4, 16'd30, "STRIDE staging after a ring reset");
  endtask

  task automatic count_plane_requests(input int frame, input int plane);
    int unsigned earlier;
    wait_pin(frame, 2, 0);
    earlier = memory.requests[plane];
    wait_pin(frame, pixels.v_active - 1, 0);
    if (memory.requests[plane] != earlier) fail($sformatf("%0d bursts for disabled plane %0d", memory.requests[plane] - earlier, plane));
  endtask

  task automatic run_reset();
    logic [15:0] value;
    int x;
    int y;
    x = IMG_FLIP_0;
    y = IMG_BASE_ONLY;
    set_panel(8, 1000);
    power_up(x, 0, MAX_REGIONS);

    // Three commits, then a ring reset
    for (int f = 0; f < 3; f++) begin
      int next;
      next = f % 2 == 0 ? y : x;
      wait_pin(f - 1, pixels.v_active + 1, 100);
      write_image(next, 0, MAX_REGIONS, -1);
      commit();
      pixels.schedule[f + 1] = next;
      last_decision = decision(1, next == y ? flipping(x, y) : flipping(y, x));
      check_snapshot(f, f % 2 == 0 ? x : y, 0, region_count, 8'h00, 1);
    end
    ring_reset_mid_traffic(3);
    count_plane_requests(4, 1);
    check_snapshot(4, y, 0, region_count, 8'h00, 1);

    // A fourth commit, then a second ring reset
    write_image(x, 0, MAX_REGIONS, -1);
    commit();
    pixels.schedule[6] = x;
    last_decision = decision(1, flipping(y, x));
    check_snapshot(5, y, 0, region_count, 8'h00, 1);
    ring_reset_mid_traffic(6);
    check_snapshot(6, x, 0, region_count, 8'h00, 1);

    // A commit that a ring reset catches before the video side has taken it is still taken
    write_image(y, 0, MAX_REGIONS, -1);
    wait_commit_free();
    ring.write(REG_COMMIT, 16'h0001);
    ring.reset_then_read(2, REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first read after the ring reset gave %04h", value));
    pixels.schedule[8] = y;
    last_decision = decision(1, flipping(x, y));
    check_snapshot(7, x, 0, region_count, 8'h00, 1);
    check_snapshot(8, y, 0, region_count, 8'h00, 1);

    // Video reset mid-line with a different staged set, which it must take as one commit
    write_image(x, 0, MAX_REGIONS, -1);
    wait_pin(9, 4, 300);
    video_reset(40);
    release_video(x);
    ring.write(REG_COMMIT, 16'h0001);
    ring.expect_read(REG_CONTROL, 16'(image_word(x, WORD_ENABLES)), "CONTROL staging after a video reset");
    ring.expect_read(REG_FRAME_COUNT, 16'd9, "FRAME_COUNT kept through a video reset");
    wait_commit_free();
    check_snapshot(0, x, 0, region_count, 8'h00, 1);
    write_image(y, 0, MAX_REGIONS, -1);
    commit();
    pixels.schedule[2] = y;
    last_decision = decision(1, flipping(x, y));
    check_snapshot(1, x, 0, region_count, 8'h00, 1);

    // Second video reset, in vertical blank, after the other count parity
    wait_pin(2, pixels.v_active + 2, 10);
    video_reset(17);
    release_video(y);
    ring.expect_read(REG_FRAME_COUNT, 16'd3, "FRAME_COUNT kept through a video reset");
    check_snapshot(0, y, 0, region_count, 8'h00, 1);
    write_image(x, 0, MAX_REGIONS, -1);
    commit();
    pixels.schedule[2] = x;
    last_decision = decision(1, flipping(y, x));
    check_snapshot(1, y, 0, region_count, 8'h00, 1);
    check_snapshot(2, x, 0, region_count, 8'h00, 1);
  endtask

  // rst_video_n released at each of the four clk_fetch phases of a free-running count
  task automatic run_phase();
    set_panel(8, 1000);
    power_up(IMG_FLIP_0, 0, MAX_REGIONS);
    check_snapshot(0, IMG_FLIP_0, 0, region_count, 8'h00, 1);
    for (int phase = 0; phase < 4; phase++) begin
      int first;
      int second;
      first = phase % 2 == 0 ? IMG_FLIP_1 : IMG_OVERLAY_ONLY;
      second = IMG_FLIP_0;
      write_image(first, 0, MAX_REGIONS, -1);
      video_reset(20);
      while (fetch_cycles % 4 != phase) @(posedge clk_fetch);
      #(period_ns * (0.1 + 0.2 * phase));
      rst_video_n = 1;
      last_decision = 5'b00001;
      refused_expected = '{0, 0};
      pixels.schedule[0] = first;
      check_snapshot(0, first, 0, region_count, 8'h00, 1);
      write_image(second, 0, MAX_REGIONS, -1);
      commit();
      pixels.schedule[2] = second;
      last_decision = decision(1, flipping(first, second));
      check_snapshot(1, first, 0, region_count, 8'h00, 1);
      check_snapshot(2, second, 0, region_count, 8'h00, 1);
    end
  endtask

  // Invalid entry, walker read error and pixel burst errors
  task automatic run_fault();
    logic [31:0] base0;
    logic [31:0] base1;
    logic [31:0] table0;
    logic [31:0] table1;
    base0 = image_word(IMG_FAULT, WORD_BASE);
    base1 = image_word(IMG_FAULT, WORD_BASE + 1);
    table0 = image_word(IMG_FAULT, WORD_PT_BASE);
    table1 = image_word(IMG_FAULT, WORD_PT_BASE + 1);
    memory.set_burst_error(physical(table0, base0 + 4 * 7680 + 5 * 256), 2'd1);
    memory.set_burst_error(physical(table1, base1 + 6 * 7936 + 12 * 256), 2'd2);
    memory.set_burst_error(physical(table0, base0 + 5 * 7680), 2'd3);
    set_panel(8, 1000);
    power_up(IMG_FAULT, 0, MAX_REGIONS);
    for (int f = 0; f < 3; f++) check_snapshot(f, IMG_FAULT, 0, region_count, 8'h00, 1);
    if (memory.error_events < 6) fail($sformatf("only %0d error responses were given", memory.error_events));
  endtask

  // Regions on the edges and side by side, then wrong references
  task automatic run_crc();
    logic [15:0] value;

    // 1017 pairs by 13 lines gives an odd frame length, so vertical blank starts in the first and in the second
    // clk_pair cycle of a clk_quad cycle in turn, and each frame's compare must be taken in either phase.
    set_panel(8, 1017, 5);
    repeat (8) @(posedge clk_fetch);
    ring.hold_reset(4);
    ring.expect_read(REG_ID, ID_VALUE, "ID");
    probe_regions();

    // Register rules
    ring.write(REG_ID, 16'h1234);
    ring.expect_read(REG_ID, ID_VALUE, "ID after a write");
    ring.write(8'h30, 16'hFFFF);
    ring.expect_read(8'h30, 16'h0000, "unmapped register");
    ring.expect_read(8'hFF, 16'h0000, "unmapped register");
    if (region_count < MAX_REGIONS) ring.expect_read(REG_REGION + 8'(8 * region_count), 16'h0000, "region past REGIONS");
    ring.write(REG_PLANE + 4, 16'd5);
    ring.expect_read(REG_PLANE + 4, 16'd30, "STRIDE below 30");
    ring.write(REG_PLANE + 4, 16'd255);
    ring.expect_read(REG_PLANE + 4, 16'd32, "STRIDE above 32");
    ring.write(REG_H_TOTAL, 16'd500);
    ring.expect_read(REG_H_TOTAL, 16'd1000, "H_TOTAL below 1000");
    ring.write(REG_H_TOTAL, 16'hFFFF);
    ring.expect_read(REG_H_TOTAL, 16'h07FF, "H_TOTAL undefined bits");
    ring.write(REG_CONTROL, 16'hFFFF);
    ring.expect_read(REG_CONTROL, 16'h0003, "CONTROL undefined bits");
    ring.write(REG_ALPHA, 16'hFFFF);
    ring.expect_read(REG_ALPHA, 16'h00FF, "ALPHA undefined bits");
    ring.write(REG_PLANE + 8, 16'hFFFF);
    ring.expect_read(REG_PLANE + 8, 16'hFF00, "BASE_LO undefined bits");
    ring.write(REG_PLANE + 2, 16'hFFFF);
    ring.expect_read(REG_PLANE + 2, 16'hF000, "PT_BASE_LO undefined bits");
    ring.write(REG_REGION, 16'hFFFF);
    ring.expect_read(REG_REGION, 16'h03FF, "X_START undefined bits");
    ring.write(REG_REGION + 1, 16'hFFFF);
    ring.expect_read(REG_REGION + 1, 16'h07FF, "X_END undefined bits");
    ring.write(REG_REGION + 6, 16'hFFFF);
    ring.expect_read(REG_REGION + 6, 16'h0001, "REGION_CONTROL undefined bits");
    ring.write(REG_FRAME_COUNT, 16'h5555);
    ring.expect_read(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT in video reset");
    ring.write(REG_COMMIT, 16'h0001);
    ring.expect_read(REG_COMMIT, 16'h0000, "COMMIT written in video reset");
    ring.foreign_traffic(16);

    write_image(IMG_L1_INVALID, 1, MAX_REGIONS, -1);
    release_video(IMG_L1_INVALID);
    check_snapshot(0, IMG_L1_INVALID, 1, region_count, 8'h00, 1);
    wait_pin(1, 1, 0);
    ring.foreign_traffic(8);
    write_image(IMG_L1_INVALID, 1, MAX_REGIONS, 3);
    ring.write(REG_REGION + 8 * 5 + 5, image_word(IMG_L1_INVALID, WORD_EDGE_CRC + 5)[31:16] ^ 16'h8000);
    commit();
    last_decision = 5'b00001;
    pixels.crc_fault_expected[2] = 1;
    pixels.crc_fault_expected[3] = 1;
    check_snapshot(1, IMG_L1_INVALID, 1, region_count, 8'h00, 1);
    check_snapshot(2, IMG_L1_INVALID, 1, region_count, 8'h28, 1);
    wait_pin(3, 1, 0);
    write_image(IMG_L1_INVALID, 1, MAX_REGIONS, -1);
    commit();
    check_snapshot(3, IMG_L1_INVALID, 1, region_count, 8'h28, 1);
    check_snapshot(4, IMG_L1_INVALID, 1, region_count, 8'h00, 1);
    read_register(REG_CRC_MISMATCH_HI, value);
    if (value !== 16'h0000) fail($sformatf("CRC_MISMATCH_HI %04h", value));
  endtask

  // A late walker read at the start, then one late burst on each plane
  task automatic run_late();
    logic [31:0] base0;
    logic [31:0] base1;
    logic [31:0] table0;
    logic [31:0] table1;
    base0 = image_word(IMG_LATE, WORD_BASE);
    base1 = image_word(IMG_LATE, WORD_BASE + 1);
    table0 = image_word(IMG_LATE, WORD_PT_BASE);
    table1 = image_word(IMG_LATE, WORD_PT_BASE + 1);
    set_panel(8, 1000);

    // Line 0 needs the base page and the two after it, and the beat of the last two is held past the deadline.
    // The overlay stays off meanwhile because the walker's order between planes is free.
    memory.arm_hold(l2_beat_address(table0, base0 + 32'h1000), 0);
    power_up(IMG_LATE_FIRST, 0, 0);
    pixels.schedule[1] = IMG_LATE_BASE;
    wait_pin(-1, pixels.v_total - 1, 100);
    if (!memory.hold_caught) fail("line 0's second page was not being walked at its deadline");
    memory.release_hold();
    check_snapshot(0, IMG_LATE_FIRST, 0, 0, 8'h00, 1);

    // The last burst of line 3 arrives after the pixels it holds were due, with the overlay switched on next frame
    memory.arm_hold(physical(table0, base0 + 3 * 7680 + 29 * 256), 0);
    pixels.underruns.push_back({16'd1, 11'd3, 1'b0, 10'd928});
    write_image(IMG_LATE, 0, 0, -1);
    commit();
    pixels.schedule[2] = IMG_LATE;
    last_decision = decision(1, flipping(IMG_LATE_BASE, IMG_LATE));
    check_snapshot(1, IMG_LATE_BASE, 0, 0, 8'h00, 0);

    // The same on the overlay, whose line 5 loses its last burst
    memory.arm_hold(physical(table1, base1 + 5 * 7936 + 29 * 256), 0);
    pixels.underruns.push_back({16'd2, 11'd5, 1'b1, 10'd928});
    check_snapshot(2, IMG_LATE, 0, 0, 8'h00, 0);
    check_snapshot(3, IMG_LATE, 0, 0, 8'h00, 1);
    if (pixels.underrun_events != 2) fail($sformatf("%0d of 2 underruns seen", pixels.underrun_events));
  endtask

  // Late bursts are let go just after the pixels they hold have passed the pins
  always @(negedge clk_fetch) begin
    if (memory.hold_caught && !memory.hold_open && pixels.locked && pixels.v < pixels.v_active
        && pixels.h >= 932 && pixels.underruns.size() > 0) begin
      foreach (pixels.underruns[k]) begin
        if (int'(pixels.underruns[k].frame) == pixels.frame && int'(pixels.underruns[k].line) == pixels.v)
          memory.release_hold();
      end
    end
  end

  // End of run

  task automatic end_run();
    int total;
    if (memory.beats == 0) fail("no read data moved");
    if (!(pixels.bus_pulses == memory.error_events
          || (pixels.bus_pulses + 1 == memory.error_events && memory.cycle - memory.last_error_cycle < 64)))
      fail($sformatf("%0d fault_bus pulses for %0d error responses", pixels.bus_pulses, memory.error_events));
    if (pixels.frames_checked == 0) fail("no frame was checked");
    total = errors + ring.errors + memory.errors + pixels.errors;
    $display("run %s: %0d frames, %0d lines, %0d pairs checked, %0d mismatches, %0d read beats (mean latency %0.1f), %0d ring words",
             test_name, pixels.frames_checked, pixels.lines_checked, pixels.active_cycles, pixels.mismatches,
             memory.beats, real'(memory.latency_sum) / real'(memory.requests[0] + memory.requests[1] + memory.requests[2] + 1),
             ring.words_checked);
    if (test_name == "workload" && pixels.active_cycles > 0)
      $display("FIGURE pair_rate %0.4f", real'(pixels.matched_pairs) / real'(pixels.active_cycles));
    $display("walker reads %0d, of which L1 %0d", memory.requests[2], memory.table_reads);
    if (pixels.pixel_latency >= 0) $display("FIGURE pixel_latency %0d", pixels.pixel_latency);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // rst_video_n falls after the start, so asynchronous resets act from the first nanosecond
  initial begin
    #1;
    rst_video_n = 0;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "wrap": run_wrap();
      "flip": run_flip();
      "reset": run_reset();
      "phase": run_phase();
      "fault": run_fault();
      "crc": run_crc();
      "late": run_late();
      "rewalk": run_rewalk();
      "overlay_off": run_overlay_off();
      "test_mode": run_test_mode();
      default: fail("unknown test");
    endcase
    end_run();
  end

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog");
    end_run();
  end

endmodule
