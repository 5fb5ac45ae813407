// Burst request generator for both planes. At each line deadline it looks up the line's pages in the
// translation cache and stores one decision per plane: fetch the line, with its physical frames queued, or
// blank it and raise a translation fault. Fetched lines are then issued in order as 30 bursts of 256 bytes,
// each only when 16 FIFO entries are free, so the FIFO can always take every beat. A fetched line that finds
// four lines still queued is dropped, and the FIFO reads it as an underrun from its first entry.
module dcu_request (
  input  logic             clk_quad,
  input  logic             rst_quad_n,
  input  logic             scan_en,

  input  dcu_pkg::config_t active_cfg,
  input  logic             active_valid,
  input  logic             deadline_valid,
  input  logic [10:0]      deadline_line,
  input  logic [15:0]      display_seq0,
  input  logic [15:0]      display_seq1,
  input  logic [15:0]      completed_seq0,
  input  logic [15:0]      completed_seq1,

  output logic             tlb_read_enable,
  output logic [8:0]       tlb_read_address,
  input  logic             tlb_read_done,
  input  logic             tlb_read_retry,
  input  logic [31:0]      tlb_read_data,

  output logic [1:0]       burst_req_valid,
  output logic [31:8]      burst_req_addr0,
  output logic [31:8]      burst_req_addr1,
  input  logic [1:0]       burst_req_taken,
  input  logic [2:0]       credit_return0,
  input  logic [2:0]       credit_return1,

  output logic [1:0]       line_flag_valid,
  output logic [1:0]       line_flag_blank,
  output logic [1:0]       line_flag_dropped,
  output logic [1:0]       translation_fault
);

  import dcu_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  // STRIDE is 30 to 32 blocks of 256 bytes, so a line offset is a shift and a small subtract.
  function automatic logic [16:0] line_offset(input logic [10:0] line, input logic [5:0] stride);
    logic [16:0] by32;
    by32 = {1'b0, line, 5'd0};
    if (stride <= 6'd30) begin
      return by32 - {5'd0, line, 1'b0};
    end else if (stride == 6'd31) begin
      return by32 - {6'd0, line};
    end
    return by32;
  endfunction

  typedef struct packed {
    logic [2:0][19:0] frame;
    logic [31:8]      start;
  } line_entry_t;

  typedef enum logic [2:0] {
    LOOK_IDLE,
    LOOK_LINE,
    LOOK_READ,
    LOOK_WAIT,
    LOOK_DECIDE
  } look_state_t;

  // Line under decision
  look_state_t state;
  logic        plane;
  logic        plane1_left;
  logic [10:0] line;
  logic [1:0]  page;
  logic        miss;
  logic [2:0][19:0] frame;
  logic [15:0] read_sequence;
  logic [15:0] read_completed;
  logic [10:0] read_tag;

  logic [31:8] line_start_next;
  logic [31:8] line_start;
  logic [1:0]  last_page;
  logic [15:0] page_vpn;
  logic [15:0] page_sequence;
  logic [15:0] display_sequence;
  logic [15:0] completed_sequence;
  logic        plane_on;

  logic [31:8] plane_base;
  logic [5:0]  plane_stride;

  assign plane_base = plane ? active_cfg.plane[1].base : active_cfg.plane[0].base;
  assign plane_stride = plane ? active_cfg.plane[1].stride : active_cfg.plane[0].stride;
  assign line_start_next = plane_base + {7'd0, line_offset(line, plane_stride)};
  assign last_page = line_start[11:8] >= 4'd3 ? 2'd2 : 2'd1;
  assign page_vpn = line_start[27:12] + {14'd0, page};
  assign display_sequence = plane ? display_seq1 : display_seq0;
  assign completed_sequence = plane ? completed_seq1 : completed_seq0;
  assign page_sequence = display_sequence + (page_vpn - plane_base[27:12]);
  assign plane_on = plane ? active_cfg.plane_enable[1] : active_cfg.plane_enable[0];

  // Hit test
  // A slot hits only when it holds this page and the page is one of the 256 the walker completed last,
  // so an entry left by a walk that was wound back never matches.
  logic [15:0] completed_distance;
  logic        hit;

  assign completed_distance = read_completed - read_sequence - 16'd1;
  assign hit = tlb_read_data[31] && tlb_read_data[30:20] == read_tag && completed_distance < 16'd256;

  assign tlb_read_enable = state == LOOK_READ;
  assign tlb_read_address = {plane, page_sequence[7:0]};

  // Decision queues
  logic [2:0]  queue_count [2];
  logic [1:0]  queue_write [2];
  logic [1:0]  queue_read [2];
  logic [1:0]  queue_push;
  logic [1:0]  queue_pop;
  logic [1:0]  queue_full;
  line_entry_t queue_entry [2][QUEUE_DEPTH];
  line_entry_t new_entry;

  assign new_entry = {frame, line_start};

  for (genvar p = 0; p < 2; p++) begin : g_queue_full
    assign queue_full[p] = queue_count[p] == 3'(QUEUE_DEPTH);
  end

  // Lookup sequence
  // A full queue means the bursts are lines behind, since AXI does not bound arready or read latency. The new
  // line is still a fetched line but gets no bursts, so it shows as an underrun and not as a translation fault.
  logic decide_now;
  logic decide_fetch;

  assign decide_now = state == LOOK_DECIDE;
  assign decide_fetch = plane_on && !miss;

  always_ff @(posedge clk_quad or negedge rst_quad_n) begin
    if (!rst_quad_n) begin
      state <= LOOK_IDLE;
      plane <= 1'b0;
      plane1_left <= 1'b0;
      line <= 11'd0;
      line_start <= '0;
      page <= 2'd0;
      miss <= 1'b0;
      read_sequence <= 16'd0;
      read_completed <= 16'd0;
      read_tag <= 11'd0;
      line_flag_valid <= 2'b00;
      line_flag_blank <= 2'b00;
      line_flag_dropped <= 2'b00;
      translation_fault <= 2'b00;
    end else begin
      line_flag_valid <= 2'b00;
      translation_fault <= 2'b00;
      case (state)
        LOOK_IDLE: begin
          if (deadline_valid && active_valid) begin
            line <= deadline_line;
            plane <= 1'b0;
            plane1_left <= 1'b1;
            page <= 2'd0;
            miss <= 1'b0;
            state <= LOOK_LINE;
          end
        end
        LOOK_LINE: begin
          line_start <= line_start_next;
          if (plane_on) begin
            state <= LOOK_READ;
          end else begin
            state <= LOOK_DECIDE;
          end
        end
        LOOK_READ: begin
          read_sequence <= page_sequence;
          read_completed <= completed_sequence;
          read_tag <= page_vpn[10:0];
          state <= LOOK_WAIT;
        end
        LOOK_WAIT: begin
          if (tlb_read_done) begin
            if (tlb_read_retry) begin
              state <= LOOK_READ;
            end else if (!hit || page == last_page) begin
              miss <= !hit;
              state <= LOOK_DECIDE;
            end else begin
              page <= page + 2'd1;
              state <= LOOK_READ;
            end
          end
        end
        LOOK_DECIDE: begin
          line_flag_valid[plane] <= 1'b1;
          line_flag_blank[plane] <= !decide_fetch;
          line_flag_dropped[plane] <= decide_fetch && queue_full[plane];
          translation_fault[plane] <= plane_on && !decide_fetch;
          plane <= 1'b1;
          plane1_left <= 1'b0;
          page <= 2'd0;
          miss <= 1'b0;
          if (plane1_left) begin
            state <= LOOK_LINE;
          end else begin
            state <= LOOK_IDLE;
          end
        end
        default: begin
          state <= LOOK_IDLE;
        end
      endcase
    end
  end

  // Physical frames of the line
  logic frame_clk;

  dcu_clock_gate u_frame_gate (
    .clk(clk_quad),
    .enable(state == LOOK_WAIT && tlb_read_done && !tlb_read_retry),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame[page] <= tlb_read_data[19:0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_push
    assign queue_push[p] = decide_now && plane == p && decide_fetch && !queue_full[p];
  end

  // Queue storage and bursts, per plane
  logic [4:0]  burst [2];
  logic [8:0]  credits [2];
  logic [2:0]  credit_return [2];
  logic [1:0]  in_flight;
  logic [1:0]  issue;
  logic [31:8] burst_address [2];

  assign credit_return[0] = credit_return0;
  assign credit_return[1] = credit_return1;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    line_entry_t head;
    logic [5:0]  head_block;
    logic [19:0] head_frame;

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic        slot_clk;
      line_entry_t entry;

      dcu_clock_gate u_slot_gate (
        .clk(clk_quad),
        .enable(queue_push[p] && queue_write[p] == 2'(slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= new_entry;
      end

      assign queue_entry[p][slot] = entry;
    end

    // Burst address
    // The line's first block plus the burst number selects one of the line's frames.
    assign head = queue_entry[p][queue_read[p]];
    assign head_block = {2'b00, head.start[11:8]} + {1'b0, burst[p]};
    assign head_frame = head_block[5] ? head.frame[2] : head_block[4] ? head.frame[1] : head.frame[0];
    assign burst_address[p] = {head_frame, head_block[3:0]};

    assign issue[p] = queue_count[p] != 3'd0 && credits[p] >= 9'd16 && (!in_flight[p] || burst_req_taken[p]);
    assign queue_pop[p] = issue[p] && burst[p] == 5'(BURSTS_PER_LINE - 1);

    always_ff @(posedge clk_quad or negedge rst_quad_n) begin
      if (!rst_quad_n) begin
        queue_count[p] <= 3'd0;
        queue_write[p] <= 2'd0;
        queue_read[p] <= 2'd0;
        burst[p] <= 5'd0;
        credits[p] <= 9'(FIFO_ENTRIES);
        in_flight[p] <= 1'b0;
      end else begin
        queue_count[p] <= queue_count[p] + {2'd0, queue_push[p]} - {2'd0, queue_pop[p]};
        if (queue_push[p]) begin
          queue_write[p] <= queue_write[p] + 2'd1;
        end
        if (queue_pop[p]) begin
          queue_read[p] <= queue_read[p] + 2'd1;
          burst[p] <= 5'd0;
        end else if (issue[p]) begin
          burst[p] <= burst[p] + 5'd1;
        end
        credits[p] <= credits[p] - (issue[p] ? 9'd16 : 9'd0) + {6'd0, credit_return[p]};
        in_flight[p] <= issue[p] || (in_flight[p] && !burst_req_taken[p]);
      end
    end
  end

  // Request registers toward clk_fetch, held for one clk_quad cycle
  always_ff @(posedge clk_quad or negedge rst_quad_n) begin
    if (!rst_quad_n) begin
      burst_req_valid <= 2'b00;
    end else begin
      burst_req_valid <= issue;
    end
  end

  always_ff @(posedge clk_quad) begin
    if (issue[0]) begin
      burst_req_addr0 <= burst_address[0];
    end
    if (issue[1]) begin
      burst_req_addr1 <= burst_address[1];
    end
  end

  // Checks
  always @(posedge clk_quad) begin
    if (rst_quad_n) begin
      assert (!(deadline_valid && state != LOOK_IDLE));
      assert (credits[0] <= 9'(FIFO_ENTRIES) && credits[1] <= 9'(FIFO_ENTRIES));
      assert (!(burst_req_taken[0] && !in_flight[0]) && !(burst_req_taken[1] && !in_flight[1]));
    end
  end

endmodule
