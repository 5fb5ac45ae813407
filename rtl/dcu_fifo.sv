// Pixel FIFO of one plane: 256 entries of four pixels in four 256x32 macros.
// R beats are registered and written on clk_fetch. The read side on clk_pair takes one
// entry for every two pairs of a fetched line and shows nothing for a blank line. When
// the entry for a pair is missing, the rest of the line is transparent and its late
// entries are dropped as they arrive, up to two a cycle, so the next line starts aligned.
// A line whose bursts the request generator dropped fails its first read and has no entries.
module dcu_fifo (
  input  logic         clk_fetch,
  input  logic         rst_fetch_n,
  input  logic [1:0]   fetch_phase,
  input  logic         fifo_wr_valid,
  input  logic [127:0] fifo_wr_data,

  input  logic         clk_pair,
  input  logic         rst_pair_n,
  input  logic         pair_phase,
  input  logic         scan_en,
  input  logic         line_flag_valid,
  input  logic         line_flag_blank,
  input  logic         line_flag_dropped,
  input  logic         read_active,
  input  logic         read_odd,
  input  logic         read_line_start,
  output logic [63:0]  pair_data,
  output logic         pair_show,
  output logic         underrun_pair,
  output logic         underrun_quad,
  output logic [2:0]   credit_return
);

  localparam logic [8:0] ENTRIES_PER_LINE = 9'd480;

  // Write stage
  logic         write_valid;
  logic [127:0] write_data;
  logic [8:0]   write_pointer;
  logic [8:0]   write_pointer_shown;
  logic [8:0]   write_pointer_shown_next;

  always_ff @(posedge clk_fetch) begin
    write_data <= fifo_wr_data;
  end

  // The pair clock may only see the pointer change at the start of its own cycle.
  // Publishing one fetch cycle late also keeps it behind the macro's falling-edge write.
  assign write_pointer_shown_next = fetch_phase[0] ? write_pointer : write_pointer_shown;

  always_ff @(posedge clk_fetch or negedge rst_fetch_n) begin
    if (!rst_fetch_n) begin
      write_valid <= 1'b0;
      write_pointer <= 9'd0;
      write_pointer_shown <= 9'd0;
    end else begin
      write_valid <= fifo_wr_valid;
      write_pointer <= write_pointer + {8'd0, write_valid};
      write_pointer_shown <= write_pointer_shown_next;
      if (!fetch_phase[0]) begin
        assert (write_pointer_shown_next == write_pointer_shown);
      end
    end
  end

  // Macros, one pixel column each
  logic        read_now;
  logic [8:0]  read_pointer;
  logic [31:0] read_word [4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    dcu_sram_256x32 u_sram (
      .clk_write(clk_fetch),
      .write_enable(write_valid),
      .write_address(write_pointer[7:0]),
      .write_data(write_data[32*column +: 32]),
      .clk_read(clk_pair),
      .read_enable(read_now),
      .read_address(read_pointer[7:0]),
      .read_data(read_word[column])
    );
  end

  // Line flags, taken in the first pair cycle of each quad cycle
  logic       flag_push;
  logic [3:0] flag_blank;
  logic [3:0] flag_dropped;
  logic [1:0] flag_head;
  logic [1:0] flag_tail;
  logic [2:0] flag_count;
  logic       flag_ready;

  assign flag_push = line_flag_valid && !pair_phase;
  assign flag_ready = flag_count != 3'd0;

  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      flag_blank <= 4'd0;
      flag_dropped <= 4'd0;
      flag_head <= 2'd0;
      flag_tail <= 2'd0;
      flag_count <= 3'd0;
    end else begin
      if (flag_push) begin
        flag_blank[flag_tail] <= line_flag_blank;
        flag_dropped[flag_tail] <= line_flag_dropped;
        flag_tail <= flag_tail + 2'd1;
      end
      if (read_line_start && flag_ready) begin
        flag_head <= flag_head + 2'd1;
      end
      flag_count <= flag_count + {2'd0, flag_push} - {2'd0, read_line_start && flag_ready};
    end
  end

  // Read decision
  logic [8:0]  write_pointer_pair;
  logic        line_fetched;
  logic [8:0]  remaining;
  logic        fetched_now;
  logic        dropped_now;
  logic [8:0]  remaining_now;
  logic        attempt;
  logic        entry_ready;
  logic        fifo_empty;
  logic        underrun_now;
  logic [8:0]  available;
  logic        discard_two;
  logic        discard_one;
  logic [1:0]  retire_count;
  logic        show_now;

  // Late entries still to drop. Four queued lines and the 256 entries in the FIFO or on the bus, 2,176 at most,
  // fit in 12 bits.
  logic [11:0] skip;

  assign fifo_empty = write_pointer_pair == read_pointer;
  assign available = write_pointer_pair - read_pointer;
  assign fetched_now = read_line_start ? flag_ready && !flag_blank[flag_head] : line_fetched;
  assign dropped_now = read_line_start && flag_ready && flag_dropped[flag_head];
  assign remaining_now = read_line_start ? ENTRIES_PER_LINE : remaining;
  assign attempt = read_active && !read_odd && fetched_now;
  assign entry_ready = !fifo_empty && skip == 12'd0 && !dropped_now;
  assign read_now = attempt && entry_ready;
  assign underrun_now = attempt && !entry_ready;

  // Late entries are dropped two a cycle, the rate at which the write side can fill them, so they do not hold up
  // the next line.
  assign discard_two = skip >= 12'd2 && available >= 9'd2;
  assign discard_one = skip != 12'd0 && !fifo_empty && !discard_two;
  assign retire_count = {discard_two, read_now || discard_one};
  assign show_now = read_active && fetched_now && !underrun_now;

  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      write_pointer_pair <= 9'd0;
      read_pointer <= 9'd0;
      line_fetched <= 1'b0;
      remaining <= 9'd0;
      skip <= 12'd0;
      underrun_pair <= 1'b0;
    end else begin
      write_pointer_pair <= write_pointer_shown;
      read_pointer <= read_pointer + {7'd0, retire_count};
      line_fetched <= fetched_now && !underrun_now;
      remaining <= remaining_now - {8'd0, read_now};
      skip <= skip + (underrun_now && !dropped_now ? {3'd0, remaining_now} : 12'd0)
              - {10'd0, discard_two, discard_one};
      underrun_pair <= underrun_now;
      assert (write_pointer_pair - read_pointer <= 9'd256);
      assert (!flag_push || flag_count != 3'd4);
      assert (!read_line_start || flag_ready);
    end
  end

  // Credits and underrun events for the quad clock, changed only where a quad cycle starts
  logic [1:0] retire_first;
  logic       underrun_first;
  logic [2:0] credit_return_next;
  logic       underrun_quad_next;

  assign credit_return_next = pair_phase ? {1'b0, retire_first} + {1'b0, retire_count} : credit_return;
  assign underrun_quad_next = pair_phase ? underrun_first || underrun_now : underrun_quad;

  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      retire_first <= 2'd0;
      underrun_first <= 1'b0;
      credit_return <= 3'd0;
      underrun_quad <= 1'b0;
    end else begin
      if (!pair_phase) begin
        retire_first <= retire_count;
        underrun_first <= underrun_now;
      end
      credit_return <= credit_return_next;
      underrun_quad <= underrun_quad_next;
      if (!pair_phase) begin
        assert (credit_return_next == credit_return);
        assert (underrun_quad_next == underrun_quad);
      end
    end
  end

  // Capture beside the macros, then pixel select
  logic       read_last;
  logic       show_read;
  logic       odd_read;
  logic       show_captured;
  logic       odd_captured;
  logic       clk_capture;
  logic [127:0] captured;

  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      read_last <= 1'b0;
      show_read <= 1'b0;
      odd_read <= 1'b0;
      show_captured <= 1'b0;
      odd_captured <= 1'b0;
    end else begin
      read_last <= read_now;
      show_read <= show_now;
      odd_read <= read_odd;
      show_captured <= show_read;
      odd_captured <= odd_read;
    end
  end

  dcu_clock_gate u_capture_gate (
    .clk(clk_pair),
    .enable(read_last),
    .test_enable(scan_en),
    .gated_clk(clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    captured <= {read_word[3], read_word[2], read_word[1], read_word[0]};
  end

  assign pair_show = show_captured;
  assign pair_data = !show_captured ? 64'd0 : odd_captured ? captured[127:64] : captured[63:0];

endmodule
