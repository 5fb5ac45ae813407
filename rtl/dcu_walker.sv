// Page-table walker for both planes. Each plane walks its frames page by page, numbering pages in one sequence
// that runs on across frame ends, and writes each translation to slot (sequence mod 256) of its half of the cache.
// It stays at most 64 lines ahead of the next line deadline and walks a pending flip's frame after the current one,
// so at vertical blank it accepts the flip or refuses it and goes back to the frame boundary on the old frame.
module dcu_walker (
  input  logic                   clk_quad,
  input  logic                   rst_quad_n,
  input  logic                   scan_en,

  input  dcu_pkg::config_t       active_cfg,
  input  logic                   active_valid,
  input  dcu_pkg::config_t       pending_cfg,
  input  logic                   pending_valid,
  input  logic                   deadline_valid,
  input  logic [10:0]            deadline_line,
  input  logic                   vblank_valid,

  output logic                   walk_req_valid,
  output logic [31:4]            walk_req_addr,
  input  logic                   walk_rsp_valid,
  input  logic                   walk_rsp_error,
  input  logic [127:0]           walk_rsp_data,

  output logic                   tlb_write_enable,
  output logic [8:0]             tlb_write_address,
  output logic [31:0]            tlb_write_data,

  output logic [15:0]            display_seq0,
  output logic [15:0]            display_seq1,
  output logic [15:0]            completed_seq0,
  output logic [15:0]            completed_seq1,

  output logic                   decision_valid,
  output logic                   decision_accept,
  output logic [1:0]             decision_refused
);

  import dcu_pkg::*;

  // Line geometry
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

  function automatic logic [19:0] line_last_page(input logic [31:8] base, input logic [10:0] line,
                                                 input logic [5:0] stride);
    return 20'((base + {7'd0, line_offset(line, stride)} + 24'd29) >> 4);
  endfunction

  typedef struct packed {
    logic       enable;
    plane_cfg_t plane;
    logic [10:0] lines;
  } walk_cfg_t;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_L1,
    WAIT_L2,
    WRITE,
    DRAIN
  } walk_state_t;

  // Plane state
  // The walk position has a bit above the 20-bit page number, so the step past page 0xFFFFF reads as past the
  // frame instead of wrapping to page 0.
  walk_cfg_t   walk_cfg [2];
  logic [20:0] next_vpn [2];
  logic [15:0] next_sequence [2];
  logic [15:0] display_sequence [2];
  logic [6:0]  frames_ahead [2];
  logic [11:0] frame_line [2];
  logic        l1_cached [2];
  logic        l1_present [2];
  logic [9:0]  l1_index [2];
  logic [19:0] l1_table [2];

  logic        started;
  logic [11:0] scan_line;
  logic        pending_seen;
  logic        decision_block;
  walk_state_t state;
  logic        walk_plane;
  logic        prefer_plane1;
  logic        write_invalid;
  logic [19:0] write_last;

  // Commit and decision events
  // A new pending set is taken one cycle late when it meets vertical blank, so it is decided at the next one.
  logic start;
  logic arrival;
  logic decide;
  logic accept;

  assign start = active_valid && !started;
  assign arrival = started && pending_valid && !pending_seen && !decision_block && !vblank_valid;
  assign decide = started && vblank_valid && pending_valid && pending_seen;

  // Per-plane geometry and readiness
  walk_cfg_t   active_walk [2];
  walk_cfg_t   pending_walk [2];
  logic [19:0] frame_last [2];
  logic [19:0] allowed_last [2];
  logic [19:0] ready_last [2];
  logic [19:0] active_last [2];
  logic [15:0] active_pages [2];
  logic [15:0] boundary [2];
  logic        change [2];
  logic [1:0]  flip_request;
  logic [1:0]  ready;
  logic [1:0]  has_page;
  logic [1:0]  frame_done;
  logic [1:0]  busy;

  logic        walk_enable [2];
  logic [19:0] walk_table [2];
  logic [19:0] walk_first [2];
  logic [10:0] walk_lines [2];
  logic [19:0] active_first [2];
  logic [19:0] pending_first [2];

  for (genvar plane = 0; plane < 2; plane++) begin : g_geometry
    walk_cfg_t          walk_here;
    logic signed [13:0] limit;
    logic [10:0]        limit_line;
    logic [10:0]        ready_line;

    assign walk_here = walk_cfg[plane];
    assign walk_enable[plane] = walk_here.enable;
    assign walk_table[plane] = walk_here.plane.pt_base;
    assign walk_first[plane] = walk_here.plane.base[31:12];
    assign walk_lines[plane] = walk_here.lines;
    assign active_first[plane] = active_cfg.plane[plane].base[31:12];
    assign pending_first[plane] = pending_cfg.plane[plane].base[31:12];

    assign active_walk[plane] = {active_cfg.plane_enable[plane], active_cfg.plane[plane], active_cfg.panel.v_active};
    assign pending_walk[plane] = {pending_cfg.plane_enable[plane], pending_cfg.plane[plane],
                                  pending_cfg.panel.v_active};

    assign frame_last[plane] = line_last_page(walk_here.plane.base, walk_here.lines - 11'd1, walk_here.plane.stride);

    // Pacing window
    // The walk may reach 63 lines past the next deadline, counted from this frame's first line.
    assign limit = $signed({2'b00, scan_line}) + 14'sd63 - $signed({2'b00, frame_line[plane]});
    assign limit_line = limit >= $signed({3'b000, walk_here.lines}) ? walk_here.lines - 11'd1 : limit[10:0];
    assign allowed_last[plane] = line_last_page(walk_here.plane.base, limit_line, walk_here.plane.stride);

    assign has_page[plane] = started && walk_here.enable && limit >= 14'sd0
                             && next_vpn[plane] <= {1'b0, allowed_last[plane]};
    assign frame_done[plane] = started && walk_here.enable && next_vpn[plane] > {1'b0, frame_last[plane]};
    assign busy[plane] = state != IDLE && walk_plane == plane;

    // Frame boundary after the displayed frame
    assign active_last[plane] = line_last_page(active_cfg.plane[plane].base, active_cfg.panel.v_active - 11'd1,
                                               active_cfg.plane[plane].stride);
    assign active_pages[plane] = 16'(active_last[plane] - active_first[plane] + 20'd1);
    assign boundary[plane] = display_sequence[plane] + active_pages[plane];

    assign change[plane] = pending_cfg.plane_enable[plane] != active_cfg.plane_enable[plane]
                           || (pending_cfg.plane_enable[plane] && pending_walk[plane] != active_walk[plane]);
    assign flip_request[plane] = pending_cfg.plane_enable[plane]
                                 && (!active_cfg.plane_enable[plane]
                                     || pending_cfg.plane[plane] != active_cfg.plane[plane]);

    // Flip readiness
    assign ready_line = walk_here.lines > 11'd64 ? 11'd63 : walk_here.lines - 11'd1;
    assign ready_last[plane] = line_last_page(walk_here.plane.base, ready_line, walk_here.plane.stride);
    assign ready[plane] = frames_ahead[plane] >= 7'd2
                          || (frames_ahead[plane] == 7'd1 && next_vpn[plane] > {1'b0, ready_last[plane]});
  end

  assign accept = (flip_request & ~ready) == 2'b00;

  // Plane moves
  // At vertical blank a plane that is not ahead, or whose flip walk is refused, restarts at the first
  // page of the frame now displayed. A new pending set that changes a plane's walk rewinds that plane
  // to the next frame boundary if it is already past it, or if it is idle because it is disabled.
  logic [1:0] restart;
  logic [1:0] rewind;
  logic [1:0] step_frame;
  logic [1:0] moved;
  logic [1:0] cfg_load;
  logic [1:0] write_step;
  walk_cfg_t  restart_cfg [2];
  walk_cfg_t  cfg_next [2];

  logic [1:0]  step_pending;
  logic [1:0]  restart_pending;
  logic [19:0] restart_first [2];
  logic [19:0] step_first [2];

  for (genvar plane = 0; plane < 2; plane++) begin : g_moves
    assign restart[plane] = started && vblank_valid
                            && (frames_ahead[plane] == 7'd0 || (decide && !accept && change[plane]));
    assign restart_pending[plane] = decide && accept && change[plane];
    assign restart_cfg[plane] = restart_pending[plane] ? pending_walk[plane] : active_walk[plane];
    assign restart_first[plane] = restart_pending[plane] ? pending_first[plane] : active_first[plane];
    assign rewind[plane] = arrival && change[plane]
                           && (frames_ahead[plane] != 7'd0 || !walk_enable[plane]);
    assign step_frame[plane] = frame_done[plane] && !busy[plane] && !vblank_valid && !arrival;
    assign step_pending[plane] = frames_ahead[plane] == 7'd0 && pending_seen && change[plane];
    assign step_first[plane] = step_pending[plane] ? pending_first[plane] : walk_first[plane];
    assign moved[plane] = start || restart[plane] || rewind[plane];
  end

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      cfg_next[plane] = walk_cfg[plane];
      cfg_load[plane] = 1'b1;
      if (start) begin
        cfg_next[plane] = active_walk[plane];
      end else if (restart[plane]) begin
        cfg_next[plane] = restart_cfg[plane];
      end else if (rewind[plane]) begin
        cfg_next[plane] = pending_walk[plane];
      end else if (step_frame[plane] && step_pending[plane]) begin
        cfg_next[plane] = pending_walk[plane];
      end else begin
        cfg_load[plane] = 1'b0;
      end
    end
  end

  // Walk configuration banks
  for (genvar plane = 0; plane < 2; plane++) begin : g_cfg_bank
    logic cfg_clk;

    dcu_clock_gate u_cfg_gate (
      .clk(clk_quad),
      .enable(cfg_load[plane]),
      .test_enable(scan_en),
      .gated_clk(cfg_clk)
    );

    walk_cfg_t cfg;

    always_ff @(posedge cfg_clk or negedge rst_quad_n) begin
      if (!rst_quad_n) begin
        cfg <= '0;
      end else begin
        cfg <= cfg_next[plane];
      end
    end

    assign walk_cfg[plane] = cfg;
  end

  // Walk sequence
  logic        l1_entry_valid;
  logic [19:0] l1_entry_table;
  logic        l2_entry_valid;
  logic [19:0] l2_entry_frame;
  logic [20:0] walk_vpn;
  logic        pick;
  logic        can_issue;
  logic        write_done;
  logic        abort;

  assign walk_vpn = next_vpn[walk_plane];
  assign l1_entry_valid = walk_rsp_data[32*walk_vpn[11:10]];
  assign l1_entry_table = walk_rsp_data[32*walk_vpn[11:10] + 12 +: 20];
  assign l2_entry_valid = walk_rsp_data[32*walk_vpn[1:0]];
  assign l2_entry_frame = walk_rsp_data[32*walk_vpn[1:0] + 12 +: 20];
  assign pick = has_page[1] && (!has_page[0] || prefer_plane1);
  assign can_issue = state == IDLE && has_page != 2'b00 && !vblank_valid && !arrival && !start;
  assign abort = moved[walk_plane] && state != IDLE;
  assign write_done = state == WRITE && walk_vpn == {1'b0, write_last};

  for (genvar plane = 0; plane < 2; plane++) begin : g_write_step
    assign write_step[plane] = state == WRITE && walk_plane == plane && !abort;
  end

  always_ff @(posedge clk_quad or negedge rst_quad_n) begin
    if (!rst_quad_n) begin
      state <= IDLE;
      walk_plane <= 1'b0;
      prefer_plane1 <= 1'b0;
      write_invalid <= 1'b0;
      write_last <= 20'd0;
      walk_req_valid <= 1'b0;
      walk_req_addr <= '0;
    end else begin
      walk_req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (can_issue) begin
            walk_plane <= pick;
            prefer_plane1 <= !pick;
            if (l1_cached[pick] && l1_index[pick] == next_vpn[pick][19:10]) begin
              if (l1_present[pick]) begin
                walk_req_valid <= 1'b1;
                walk_req_addr <= {l1_table[pick], next_vpn[pick][9:2]};
                state <= WAIT_L2;
              end else begin
                write_invalid <= 1'b1;
                write_last <= next_vpn[pick][19:0];
                state <= WRITE;
              end
            end else begin
              walk_req_valid <= 1'b1;
              walk_req_addr <= {walk_table[pick], next_vpn[pick][19:12]};
              state <= WAIT_L1;
            end
          end
        end
        WAIT_L1: begin
          if (walk_rsp_valid) begin
            if (abort) begin
              state <= IDLE;
            end else if (walk_rsp_error || !l1_entry_valid) begin
              write_invalid <= 1'b1;
              write_last <= walk_vpn[19:0];
              state <= WRITE;
            end else begin
              walk_req_valid <= 1'b1;
              walk_req_addr <= {l1_entry_table, walk_vpn[9:2]};
              state <= WAIT_L2;
            end
          end else if (abort) begin
            state <= DRAIN;
          end
        end
        WAIT_L2: begin
          if (walk_rsp_valid) begin
            if (abort) begin
              state <= IDLE;
            end else begin
              write_invalid <= walk_rsp_error;
              write_last <= {walk_vpn[19:2], 2'b11} > frame_last[walk_plane] ? frame_last[walk_plane]
                                                                             : {walk_vpn[19:2], 2'b11};
              state <= WRITE;
            end
          end else if (abort) begin
            state <= DRAIN;
          end
        end
        WRITE: begin
          if (abort || write_done) begin
            state <= IDLE;
          end
        end
        DRAIN: begin
          if (walk_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Cache writes, in sequence order
  logic write_valid;

  assign write_valid = !write_invalid && l2_entry_valid;
  assign tlb_write_enable = write_step != 2'b00;
  assign tlb_write_address = {walk_plane, next_sequence[walk_plane][7:0]};
  assign tlb_write_data = {write_valid, walk_vpn[10:0], write_valid ? l2_entry_frame : 20'd0};

  // First-level entry kept per plane
  // An error response is not kept, so the next page reads the entry again. The entry survives a new walk
  // configuration unless its page-table base changes.
  logic [1:0] l1_load;

  for (genvar plane = 0; plane < 2; plane++) begin : g_l1
    logic        l1_clk;
    logic        present;
    logic [9:0]  index;
    logic [19:0] table_page;

    assign l1_load[plane] = state == WAIT_L1 && walk_plane == plane && walk_rsp_valid && !abort
                            && !walk_rsp_error;

    always_ff @(posedge clk_quad or negedge rst_quad_n) begin
      if (!rst_quad_n) begin
        l1_cached[plane] <= 1'b0;
      end else if (cfg_load[plane] && cfg_next[plane].plane.pt_base != walk_cfg[plane].plane.pt_base) begin
        l1_cached[plane] <= 1'b0;
      end else if (l1_load[plane]) begin
        l1_cached[plane] <= 1'b1;
      end
    end

    dcu_clock_gate u_l1_gate (
      .clk(clk_quad),
      .enable(l1_load[plane]),
      .test_enable(scan_en),
      .gated_clk(l1_clk)
    );

    always_ff @(posedge l1_clk) begin
      present <= l1_entry_valid;
      index <= walk_vpn[19:10];
      table_page <= l1_entry_table;
    end

    assign l1_present[plane] = present;
    assign l1_index[plane] = index;
    assign l1_table[plane] = table_page;
  end

  // Positions and frame counts
  for (genvar plane = 0; plane < 2; plane++) begin : g_position
    always_ff @(posedge clk_quad or negedge rst_quad_n) begin
      if (!rst_quad_n) begin
        next_vpn[plane] <= 21'd0;
        next_sequence[plane] <= 16'd0;
        display_sequence[plane] <= 16'd0;
        frames_ahead[plane] <= 7'd0;
        frame_line[plane] <= 12'd0;
      end else if (start) begin
        next_vpn[plane] <= {1'b0, active_first[plane]};
        next_sequence[plane] <= 16'd0;
        display_sequence[plane] <= 16'd0;
        frames_ahead[plane] <= 7'd0;
        frame_line[plane] <= 12'd0;
      end else if (restart[plane]) begin
        next_vpn[plane] <= {1'b0, restart_first[plane]};
        next_sequence[plane] <= boundary[plane];
        display_sequence[plane] <= boundary[plane];
        frames_ahead[plane] <= 7'd0;
        frame_line[plane] <= 12'd0;
      end else if (started && vblank_valid) begin
        display_sequence[plane] <= boundary[plane];
        frames_ahead[plane] <= frames_ahead[plane] - 7'd1;
        frame_line[plane] <= frame_line[plane] - {1'b0, active_cfg.panel.v_active};
        if (write_step[plane]) begin
          next_vpn[plane] <= next_vpn[plane] + 21'd1;
          next_sequence[plane] <= next_sequence[plane] + 16'd1;
        end
      end else if (rewind[plane]) begin
        next_vpn[plane] <= {1'b0, pending_first[plane]};
        next_sequence[plane] <= boundary[plane];
        frames_ahead[plane] <= 7'd1;
        frame_line[plane] <= {1'b0, active_cfg.panel.v_active};
      end else if (step_frame[plane]) begin
        next_vpn[plane] <= {1'b0, step_first[plane]};
        frames_ahead[plane] <= frames_ahead[plane] + 7'd1;
        frame_line[plane] <= frame_line[plane] + {1'b0, walk_lines[plane]};
      end else if (write_step[plane]) begin
        next_vpn[plane] <= next_vpn[plane] + 21'd1;
        next_sequence[plane] <= next_sequence[plane] + 16'd1;
      end
    end
  end

  assign display_seq0 = display_sequence[0];
  assign display_seq1 = display_sequence[1];
  assign completed_seq0 = next_sequence[0];
  assign completed_seq1 = next_sequence[1];

  // Scan position and commit tracking
  // decision_block holds until the ring drops pending_valid, so a decided set is never taken twice.
  always_ff @(posedge clk_quad or negedge rst_quad_n) begin
    if (!rst_quad_n) begin
      started <= 1'b0;
      scan_line <= 12'd0;
      pending_seen <= 1'b0;
      decision_block <= 1'b0;
      decision_valid <= 1'b0;
      decision_accept <= 1'b0;
      decision_refused <= 2'b00;
    end else begin
      if (start) begin
        started <= 1'b1;
      end

      if (start || (started && vblank_valid)) begin
        scan_line <= 12'd0;
      end else if (deadline_valid) begin
        scan_line <= {1'b0, deadline_line} + 12'd1;
      end

      if (!pending_valid || decide) begin
        pending_seen <= 1'b0;
      end else if (arrival) begin
        pending_seen <= 1'b1;
      end

      if (!pending_valid) begin
        decision_block <= 1'b0;
      end else if (decide) begin
        decision_block <= 1'b1;
      end

      decision_valid <= decide;
      decision_accept <= decide && accept;
      decision_refused <= decide && !accept ? flip_request : 2'b00;
    end
  end

  // Checks
  always @(posedge clk_quad) begin
    if (rst_quad_n) begin
      assert (!(deadline_valid && vblank_valid));
      assert (frames_ahead[0] != 7'h7F && frames_ahead[1] != 7'h7F);
      assert (!(walk_rsp_valid && state == IDLE));
    end
  end

endmodule
