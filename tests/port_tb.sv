// Port-level tests of the walk, back-pressure and late-entry discard, with a scripted AXI slave
`timescale 1ns / 1ps

module port_tb;
  import dcu_tb_pkg::*;

  // 11.337 ns rounded to the 1 ps precision of each half period
  localparam real PERIOD_NS = 11.338;
  localparam real PAIR_NS = 2.0 * PERIOD_NS;
  localparam int H_TOTAL = 1000;
  localparam int BURSTS = 30;

  // Clocks and resets
  logic clk_fetch = 0;
  logic clk_ring = 0;
  logic rst_video_n = 1;
  logic rst_ring_n;

  initial forever #(PERIOD_NS / 2.0) clk_fetch = ~clk_fetch;

  initial begin
    #7.3;
    forever #20.0 clk_ring = ~clk_ring;
  end

  // Ports
  logic [1:0] m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready = 1;
  logic [1:0] m_axi_rid = 0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = 0;
  logic m_axi_rlast = 0;
  logic m_axi_rvalid = 0;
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
    .test_mode(1'b0),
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

  ring_master ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid)
  );

  // Test settings
  string test_name;
  int errors = 0;
  int v_active = 12;
  int v_total = 15;
  logic [1:0] enables = 2'b11;
  logic [31:0] base [2] = '{32'h1000_0000, 32'h2000_0000};
  logic [31:0] pt_base [2] = '{TABLE_WINDOW, TABLE_WINDOW + 32'h0080_0000};
  int stride [2] = '{30, 32};
  bit bursts_complete = 0;
  bit walk_check = 0;

  function automatic void fail(input string reason);
    $display("PORT FAIL %s: %s", test_name, reason);
    errors++;
  endfunction

  function automatic logic [31:0] line_address(input int plane, input int line);
    return base[plane] + 32'(line) * 32'(stride[plane]) * 32'd256;
  endfunction

  function automatic logic [31:0] burst_address(input int plane, input int line, input int burst);
    return physical(pt_base[plane], line_address(plane, line) + 32'(256 * burst));
  endfunction

  // Slave
  // Reads wait in one queue per ID. A pixel burst's beats may be interleaved with a walker beat, which goes first
  // whenever it is due, and pixel bursts of the two planes alternate at burst boundaries.
  typedef struct {
    logic [31:0] address;
    int length;
    longint accepted;
    longint ready;
  } read_t;

  read_t walker_reads_queue [$];
  read_t plane0_reads [$];
  read_t plane1_reads [$];
  longint cycle = 0;
  bit trace = $test$plusargs("trace");
  int walker_latency_min = 4;
  int walker_latency_max = 24;
  int pixel_latency_min = 4;
  int pixel_latency_max = 24;
  bit address_stall = 0;
  int beat_number [3] = '{0, 0, 0};
  int pixel_id = -1;
  int last_plane = 1;

  // Hold of one plane 1 burst and everything behind it, then a back-to-back release
  logic [31:0] hold_address = '0;
  bit hold_armed = 0;
  bit hold_caught = 0;
  bit hold_open = 0;
  bit plane1_first = 0;
  int released_beats = 0;
  realtime first_released_beat_time = 0;
  realtime next_line_beat_time = 0;
  logic [31:0] next_line_address = '0;
  longint next_line_accepted = 0;

  logic next_arready = 1;
  logic next_rvalid = 0;
  logic [1:0] next_rid = 0;
  logic [127:0] next_rdata = '0;
  logic next_rlast = 0;

  function automatic bit head_ready(input int id);
    if (queue_size(id) == 0) return 0;
    if (cycle < queue_head(id).ready) return 0;
    if (id == 1 && hold_caught && !hold_open) return 0;
    return 1;
  endfunction

  // Three queues, not an array of them, because Verilator 5.046 loses a pop_front on a queue indexed by a variable
  function automatic int queue_size(input int id);
    case (id)
      0: return plane0_reads.size();
      1: return plane1_reads.size();
      default: return walker_reads_queue.size();
    endcase
  endfunction

  function automatic read_t queue_head(input int id);
    case (id)
      0: return plane0_reads[0];
      1: return plane1_reads[0];
      default: return walker_reads_queue[0];
    endcase
  endfunction

  function automatic void queue_push(input int id, input read_t read);
    case (id)
      0: plane0_reads.push_back(read);
      1: plane1_reads.push_back(read);
      default: walker_reads_queue.push_back(read);
    endcase
  endfunction

  function automatic void queue_pop(input int id);
    case (id)
      0: void'(plane0_reads.pop_front());
      1: void'(plane1_reads.pop_front());
      default: void'(walker_reads_queue.pop_front());
    endcase
  endfunction

  function automatic logic [127:0] beat_data(input logic [31:0] address);
    return {memory_word(address + 32'd12), memory_word(address + 32'd8), memory_word(address + 32'd4),
            memory_word(address)};
  endfunction

  function automatic int pick_id();
    if (plane1_first && head_ready(1)) return 1;
    if (head_ready(2) && !plane1_first) return 2;
    if (pixel_id >= 0) return head_ready(pixel_id) ? pixel_id : -1;
    if (head_ready(1 - last_plane)) return 1 - last_plane;
    if (head_ready(last_plane)) return last_plane;
    return -1;
  endfunction

  always @(posedge clk_fetch or negedge rst_video_n) begin
    if (!rst_video_n) begin
      plane0_reads.delete();
      plane1_reads.delete();
      walker_reads_queue.delete();
      beat_number = '{0, 0, 0};
      pixel_id = -1;
      next_arready = 1;
      next_rvalid = 0;
      next_rlast = 0;
    end else begin
      cycle++;

      // Address channel
      if (m_axi_arvalid && m_axi_arready) begin
        read_t read;
        int id;
        id = int'(m_axi_arid);
        read.address = m_axi_araddr;
        read.length = int'(m_axi_arlen);
        read.accepted = cycle;
        if (id == 2) read.ready = cycle + longint'($urandom_range(walker_latency_max, walker_latency_min));
        else read.ready = cycle + longint'($urandom_range(pixel_latency_max, pixel_latency_min));
        if (id == 1 && hold_armed && m_axi_araddr == hold_address) hold_armed = 0;
        if (id == 1 && m_axi_araddr == next_line_address) next_line_accepted = cycle;
        queue_push(id, read);
        if (trace) $display("%0t AR id %0d %08h ready %0d", $realtime, id, m_axi_araddr, read.ready - cycle);
        address_taken(id, m_axi_araddr, m_axi_arlen);
      end

      // Data channel
      if (m_axi_rvalid && m_axi_rready) begin
        int id;
        id = int'(m_axi_rid);
        if (id == 1 && hold_open && plane1_first) begin
          if (released_beats == 0) first_released_beat_time = $realtime;
          if (released_beats == 32) next_line_beat_time = $realtime;
          released_beats++;
          if (released_beats == 48) plane1_first = 0;
        end
        if (trace) $display("%0t R id %0d %032h last %b", $realtime, id, m_axi_rdata, m_axi_rlast);
        beat_number[id]++;
        if (m_axi_rlast) begin
          queue_pop(id);
          beat_number[id] = 0;
          if (id != 2) begin
            pixel_id = -1;
            last_plane = id;
          end
        end
      end

      // The held burst is caught when it reaches the head of its queue
      if (!hold_armed && !hold_caught && hold_address != 0 && plane1_reads.size() > 0 && plane1_reads[0].address == hold_address)
        hold_caught = 1;

      // Next beat
      next_rvalid = 0;
      next_rlast = 0;
      if (m_axi_rready) begin
        int id;
        id = pick_id();
        if (id >= 0) begin
          if (id != 2) pixel_id = id;
          next_rvalid = 1;
          next_rid = 2'(id);
          next_rdata = beat_data(queue_head(id).address + 32'(16 * beat_number[id]));
          next_rlast = beat_number[id] == queue_head(id).length;
          if (trace) $display("%0t next id %0d head %08h beat %0d", $realtime, id, queue_head(id).address, beat_number[id]);
        end
      end
      next_arready = !address_stall;
    end
  end

  // Outputs change half a cycle after the edge that computed them
  always @(negedge clk_fetch) begin
    m_axi_arready <= next_arready;
    m_axi_rvalid <= next_rvalid;
    m_axi_rid <= next_rid;
    m_axi_rdata <= next_rdata;
    m_axi_rresp <= 2'b00;
    m_axi_rlast <= next_rlast;
  end

  // Address checks
  // Pixel bursts are followed line by line in display order. A burst that is not the next one expected is looked up
  // in the frame, and the lines and bursts jumped over are counted.
  int burst_line [2] = '{0, 0};
  int burst_index [2] = '{0, 0};
  int burst_frame [2] = '{0, 0};
  int lines_fetched [2] = '{0, 0};
  int bursts_skipped [2] = '{0, 0};
  int walker_reads = 0;
  int walker_outside = 0;
  int l1_region0_reads = 0;
  logic [19:0] first_page = 0;
  logic [19:0] last_page = 0;

  function automatic void address_taken(input int id, input logic [31:0] address, input logic [7:0] length);
    if (id == 2) begin
      walker_read(address);
      return;
    end
    if (address != burst_address(id, burst_line[id], burst_index[id])) begin
      int found;
      found = -1;
      for (int k = 0; k < v_active * BURSTS && found < 0; k++) begin
        if (address == burst_address(id, k / BURSTS, k % BURSTS)) found = k;
      end
      if (found < 0) begin
        fail($sformatf("plane %0d burst %08h is in no line of the frame", id, address));
        return;
      end
      if (bursts_skipped[id] < 4 || bursts_complete)
        $display("PORT NOTE %s: plane %0d burst at %08h is line %0d burst %0d, expected line %0d burst %0d of frame %0d",
                 test_name, id, address, found / BURSTS, found % BURSTS, burst_line[id], burst_index[id], burst_frame[id]);
      bursts_skipped[id]++;
      if (bursts_complete)
        fail($sformatf("plane %0d skipped from line %0d burst %0d to line %0d burst %0d", id, burst_line[id],
                       burst_index[id], found / BURSTS, found % BURSTS));
      if (found / BURSTS < burst_line[id]) burst_frame[id]++;
      burst_line[id] = found / BURSTS;
      burst_index[id] = found % BURSTS;
    end
    burst_index[id]++;
    if (burst_index[id] == BURSTS) begin
      burst_index[id] = 0;
      lines_fetched[id]++;
      burst_line[id]++;
      if (burst_line[id] == v_active) begin
        burst_line[id] = 0;
        burst_frame[id]++;
      end
    end
  endfunction

  // A walker beat serves four L1 or four L2 entries, and at least one of them must lie in the frame
  function automatic void walker_read(input logic [31:0] address);
    logic [19:0] first;
    logic [9:0] region;
    bit in_frame;
    walker_reads++;
    if (!walk_check) return;
    if (address[31:23] != pt_base[0][31:23]) begin
      in_frame = 0;
    end else if (address[22:12] == 11'd0) begin
      region = {address[11:4], 2'b00};
      in_frame = first_page[19:10] <= region + 10'd3 && region <= last_page[19:10];
      if (address[11:0] == 12'h000) l1_region0_reads++;
    end else begin
      first = {10'(address[22:12] - 11'd1), address[11:4], 2'b00};
      in_frame = address[22:12] <= 11'd1024 && {1'b0, first_page} <= {1'b0, first} + 21'd3 && first <= last_page;
    end
    if (!in_frame) begin
      walker_outside++;
      if (walker_outside <= 4) fail($sformatf("walker read at %08h serves no page of the frame %05h to %05h",
                                              address, first_page, last_page));
    end
  endfunction

  // Pins
  // Frame 0 line 0 is the first line with pix_de after the video reset. A pin position counts clk_pair_out cycles
  // from there, and the edge that launched position (v, 0) is kept for each active line.
  longint pair_edges = 0;
  longint line_start_edge = 0;
  longint line_start_position = 0;
  bit pins_locked = 0;
  bit previous_de = 0;
  int pin_frame = 0;
  int pin_line = 0;
  realtime previous_edge_time = 0;
  realtime launch_time [int];
  int translation_pulses = 0;
  int underrun_pulses = 0;
  realtime underrun_launch_time [$];
  longint underrun_position [$];

  // Pixel compare of chosen lines: plane 1 transparent from pair cut_pair on
  int compare_line [$];
  int compare_cut [$];
  int compare_line_now = -1;
  int compare_cut_now = 0;
  int compare_mismatches = 0;
  int compare_pairs = 0;

  function automatic longint pin_position();
    return line_start_position + (pair_edges - line_start_edge);
  endfunction

  function automatic longint position_of(input int frame, input int line, input int pair);
    return (longint'(frame) * v_total + line) * H_TOTAL + pair;
  endfunction

  function automatic logic [47:0] expected_pair(input int line, input int pair, input int cut_pair);
    logic [47:0] value;
    for (int k = 0; k < 2; k++) begin
      logic [31:0] pixel [2];
      for (int p = 0; p < 2; p++) begin
        logic [31:0] virtual_address;
        virtual_address = line_address(p, line) + 32'(4 * (2 * pair + k));
        pixel[p] = enables[p] ? memory_word(physical(pt_base[p], virtual_address)) : 32'h0;
      end
      if (pair >= cut_pair) pixel[1] = 32'h0;
      value[24 * k +: 24] = blend(pixel[0], pixel[1], 8'hFF);
    end
    return value;
  endfunction

  always @(posedge clk_pair_out or negedge rst_video_n) begin
    if (!rst_video_n) begin
      pins_locked = 0;
      previous_de = 0;
    end else begin
      pair_edges++;

      // New active line
      if (pix_de && !previous_de) begin
        if (!pins_locked) begin
          pin_frame = 0;
          pin_line = 0;
          pins_locked = 1;
        end else if (pin_line == v_active - 1) begin
          pin_frame++;
          pin_line = 0;
        end else begin
          pin_line++;
        end
        line_start_edge = pair_edges;
        line_start_position = position_of(pin_frame, pin_line, 0);
        launch_time[pin_frame * v_total + pin_line] = previous_edge_time;
        compare_line_now = -1;
        foreach (compare_line[k]) begin
          if (pin_frame == 0 && compare_line[k] == pin_line) begin
            compare_line_now = pin_line;
            compare_cut_now = compare_cut[k];
          end
        end
      end
      previous_de = pix_de;

      // Pixel compare
      if (pix_de && compare_line_now >= 0) begin
        int pair;
        pair = int'(pair_edges - line_start_edge);
        compare_pairs++;
        if (pix_data !== expected_pair(compare_line_now, pair, compare_cut_now)) begin
          compare_mismatches++;
          if (compare_mismatches <= 4)
            fail($sformatf("line %0d pair %0d is %012h, expected %012h", compare_line_now, pair, pix_data,
                           expected_pair(compare_line_now, pair, compare_cut_now)));
        end
      end

      // Faults, with the pin position of the edge that launched them
      if (fault_translation && pins_locked) begin
        translation_pulses++;
        if (translation_pulses <= 4)
          $display("PORT NOTE %s: fault_translation at frame %0d line %0d pair %0d", test_name,
                   pin_position() / (v_total * H_TOTAL), (pin_position() / H_TOTAL) % v_total,
                   pin_position() % H_TOTAL);
      end
      if (fault_underrun && pins_locked) begin
        underrun_pulses++;
        underrun_launch_time.push_back(previous_edge_time);
        underrun_position.push_back(pin_position());
        if (underrun_pulses <= 6)
          $display("PORT NOTE %s: fault_underrun at frame %0d line %0d pair %0d", test_name,
                   pin_position() / (v_total * H_TOTAL), (pin_position() / H_TOTAL) % v_total,
                   pin_position() % H_TOTAL);
      end
      previous_edge_time = $realtime;
    end
  end

  // Faults before the pins lock would be missed, so any such pulse fails
  always @(posedge clk_pair_out) begin
    if (!pins_locked && rst_video_n && (fault_translation || fault_underrun))
      fail("fault pulse before the first active line");
  end

  // Waits and registers

  task automatic wait_pin(input int frame, input int line, input int pair);
    while (!(pins_locked && pin_position() >= position_of(frame, line, pair))) @(negedge clk_fetch);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    ring.read(address, value);
  endtask

  // Snapshot registers of one frame, read two lines into its vertical blank
  task automatic read_counts(input int frame, output logic [15:0] translation [2], output logic [15:0] underruns [2]);
    wait_pin(frame, v_active + 2, 0);
    for (int p = 0; p < 2; p++) begin
      read_register(REG_TRANSLATION_FAULTS + 8'(p), translation[p]);
      read_register(REG_UNDERRUNS + 8'(p), underruns[p]);
    end
    $display("PORT NOTE %s: after frame %0d TRANSLATION_FAULTS %0d %0d UNDERRUNS %0d %0d", test_name, frame,
             translation[0], translation[1], underruns[0], underruns[1]);
  endtask

  // Staged set, taken by the automatic commit at the end of the video reset
  task automatic power_up();
    logic [15:0] value;
    logic [7:0] addresses [$];
    logic [15:0] values [$];
    addresses = '{REG_CONTROL, REG_H_TOTAL, REG_H_TOTAL + 8'd3, REG_H_TOTAL + 8'd4, REG_H_TOTAL + 8'd5,
                  REG_H_TOTAL + 8'd6};
    values = '{16'(enables), 16'(H_TOTAL), 16'(v_active), 16'(v_total), 16'(v_active + 1), 16'(v_active + 2)};
    for (int p = 0; p < 2; p++) begin
      addresses.push_back(REG_PLANE + 8'(8 * p));
      values.push_back(base[p][15:0]);
      addresses.push_back(REG_PLANE + 8'(8 * p + 1));
      values.push_back(base[p][31:16]);
      addresses.push_back(REG_PLANE + 8'(8 * p + 2));
      values.push_back(pt_base[p][15:0]);
      addresses.push_back(REG_PLANE + 8'(8 * p + 3));
      values.push_back(pt_base[p][31:16]);
      addresses.push_back(REG_PLANE + 8'(8 * p + 4));
      values.push_back(16'(stride[p]));
    end
    repeat (8) @(posedge clk_fetch);
    ring.hold_reset(4);
    read_register(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID read %04h", value));
    foreach (addresses[k]) ring.write(addresses[k], values[k]);
    read_register(REG_H_TOTAL + 8'd3, value);
    if (value !== 16'(v_active)) fail($sformatf("V_ACTIVE staging read %04h", value));
    @(negedge clk_fetch);
    rst_video_n = 1;
  endtask

  // Tests

  // Two frames of a plane whose last page is first_page + 44
  task automatic run_walk(input logic [31:0] frame_base);
    logic [15:0] translation [2];
    logic [15:0] underruns [2];
    v_active = 24;
    v_total = 27;
    enables = 2'b01;
    base[0] = frame_base;
    stride[0] = 30;
    bursts_complete = 1;
    walk_check = 1;
    first_page = frame_base[31:12];
    last_page = 20'((frame_base + 32'((v_active - 1) * 30 * 256 + 7679)) >> 12);
    $display("PORT NOTE %s: BASE %08h, pages %05h to %05h", test_name, frame_base, first_page, last_page);
    power_up();
    for (int f = 0; f < 2; f++) begin
      read_counts(f, translation, underruns);
      if (translation[0] != 0) fail($sformatf("TRANSLATION_FAULTS_0 reads %0d after frame %0d", translation[0], f));
    end
    if (translation_pulses != 0) fail($sformatf("%0d fault_translation pulses", translation_pulses));
    if (underrun_pulses != 0) fail($sformatf("%0d fault_underrun pulses with a prompt slave", underrun_pulses));
    if (l1_region0_reads != 0) fail($sformatf("%0d walker reads of the L1 entry at PT_BASE + 0", l1_region0_reads));
    if (lines_fetched[0] < 2 * v_active)
      fail($sformatf("%0d lines fetched in full, expected at least %0d", lines_fetched[0], 2 * v_active));
    if (walker_outside > 4) fail($sformatf("%0d walker reads outside the frame in all", walker_outside));
    $display("PORT NOTE %s: %0d walker reads, %0d outside the frame, %0d lines fetched in full", test_name,
             walker_reads, walker_outside, lines_fetched[0]);
  endtask

  // Late lines must show as underruns, never as translation faults
  task automatic check_late_lines(input int frames);
    logic [15:0] translation [2];
    logic [15:0] underruns [2];
    for (int f = 0; f < frames; f++) read_counts(f, translation, underruns);
    for (int p = 0; p < 2; p++) begin
      if (translation[p] != 0) fail($sformatf("TRANSLATION_FAULTS_%0d reads %0d with every page valid", p, translation[p]));
      if (underruns[p] == 0) fail($sformatf("UNDERRUNS_%0d reads 0, though the plane's lines were late", p));
    end
    if (translation_pulses != 0) fail($sformatf("%0d fault_translation pulses with every page valid", translation_pulses));
    if (underrun_pulses == 0) fail("no fault_underrun pulse");
    $display("PORT NOTE %s: %0d fault_translation and %0d fault_underrun pulses, lines fetched in full %0d %0d",
             test_name, translation_pulses, underrun_pulses, lines_fetched[0], lines_fetched[1]);
  endtask

  // Address channel held for four line times from the middle of line 5
  task automatic run_queue_stall();
    longint start;
    v_active = 40;
    v_total = 43;
    power_up();
    wait_pin(0, 5, 500);
    address_stall = 1;
    start = cycle;
    while (cycle - start < 4 * 2 * H_TOTAL) @(negedge clk_fetch);
    address_stall = 0;
    $display("PORT NOTE %s: m_axi_arready low for %0d clk_fetch cycles from frame 0 line 5 pair 500", test_name,
             cycle - start);
    check_late_lines(1);
  endtask

  // Every pixel burst's first beat 15 us after its address
  task automatic run_slow_reply();
    v_active = 12;
    v_total = 15;
    pixel_latency_min = int'(15000.0 / PERIOD_NS) + 1;
    pixel_latency_max = pixel_latency_min;
    power_up();
    check_late_lines(3);
  endtask

  // Line y of plane 1 loses bursts 28 and 29, whose beats then arrive back to back just ahead of line y + 1's
  // burst 0. The release is timed from the launch of line y at the pins, so that burst 0's first beat is taken a
  // set number of clk_pair cycles before the read of line y + 1's entry 0.
  task automatic run_late_discard();
    localparam int LINE = 5;
    real target;
    logic [15:0] translation [2];
    logic [15:0] underruns [2];
    realtime read_cut;
    realtime read_next;
    realtime release_time;
    real margin;
    if (!$value$plusargs("margin=%f", target)) target = 12.0;
    v_active = 12;
    v_total = 15;
    pixel_latency_min = 4;
    pixel_latency_max = 12;
    walker_latency_max = 12;
    bursts_complete = 1;
    hold_address = burst_address(1, LINE, 28);
    next_line_address = burst_address(1, LINE + 1, 0);
    hold_armed = 1;
    compare_line = '{LINE, LINE + 1};
    compare_cut = '{2 * 448, 960};
    power_up();

    // Entry m of line v is read LAT cycles before the pins launch pair 2m
    wait_pin(0, LINE, 1);
    read_cut = launch_time[LINE] + (2 * 448 - LAT) * PAIR_NS;
    read_next = launch_time[LINE] + (H_TOTAL - LAT) * PAIR_NS;
    release_time = read_next - (target + 16.0 + 1.0) * PAIR_NS + 0.5 * PERIOD_NS;
    while ($realtime < release_time) @(negedge clk_fetch);
    if (!hold_caught) fail("line y burst 28 is not held at the release");
    if (next_line_accepted == 0) fail("line y + 1 burst 0 was not issued before the release");
    plane1_first = 1;
    hold_open = 1;
    wait_pin(0, LINE + 2, 0);

    // Setup checks: the cut at entry 448, and where the released beats fell
    if (underrun_pulses < 1) begin
      fail("line y was not cut");
    end else begin
      $display("PORT NOTE %s: line %0d cut, fault_underrun launched %0.1f clk_pair cycles after the read of entry 448",
               test_name, LINE, (underrun_launch_time[0] - read_cut) / PAIR_NS);
      if (underrun_position[0] != position_of(0, LINE, 2 * 448 - LAT + 1))
        fail($sformatf("the first fault_underrun is not the cut of line %0d at entry 448", LINE));
    end
    if (first_released_beat_time <= read_cut) fail("the held beats were released before the read of entry 448");
    margin = (read_next - next_line_beat_time) / PAIR_NS;
    $display("PORT NOTE %s: first held beat taken %0.1f clk_pair cycles after the read of entry 448", test_name,
             (first_released_beat_time - read_cut) / PAIR_NS);
    $display("PORT MARGIN %s: line %0d burst 0 first beat taken %0.1f clk_pair cycles before the read of its entry 0",
             test_name, LINE + 1, margin);
    if (released_beats < 48) fail($sformatf("only %0d beats released back to back", released_beats));
    if (margin < target - 2.5 || margin > target + 2.5)
      fail($sformatf("setup missed the window: margin %0.1f, wanted %0.1f to %0.1f", margin, target - 2.5, target + 2.5));

    // Outcome
    read_counts(0, translation, underruns);
    if (underrun_pulses != 1) fail($sformatf("%0d fault_underrun pulses, expected 1", underrun_pulses));
    if (underruns[1] != 1) fail($sformatf("UNDERRUNS_1 reads %0d, expected 1", underruns[1]));
    if (underruns[0] != 0) fail($sformatf("UNDERRUNS_0 reads %0d, expected 0", underruns[0]));
    if (translation[0] != 0 || translation[1] != 0) fail("translation faults with every page valid");
    if (translation_pulses != 0) fail($sformatf("%0d fault_translation pulses", translation_pulses));
    $display("PORT NOTE %s: %0d pairs compared on lines %0d and %0d, %0d mismatches", test_name, compare_pairs,
             LINE, LINE + 1, compare_mismatches);
    if (compare_pairs != 2 * 960) fail($sformatf("%0d pairs compared, expected 1920", compare_pairs));
  endtask

  initial begin
    #1;
    rst_video_n = 0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    case (test_name)
      "walk_top": run_walk(32'hFFFD_3000);
      "walk_lower": run_walk(32'hFFFD_2000);
      "queue_stall": run_queue_stall();
      "slow_reply": run_slow_reply();
      "late_discard": run_late_discard();
      default: fail("unknown test");
    endcase
    if (ring.errors != 0) fail($sformatf("%0d ring errors", ring.errors));
    if (errors == 0) $display("PORT PASS %s", test_name);
    else $display("PORT FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    fail("watchdog");
    $display("PORT FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
