// Register file: the automatic commit after a video reset, and a ring reset falling just before the edge that takes a
// COMMIT data word
`timescale 1ns/1ps
module commit_reset_tb;
  import dcu_pkg::*;

  localparam real PERIOD = 40.0;
  localparam int REGIONS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic video_reset_n = 1'b0;
  logic register_write = 1'b0;
  logic [7:0] register_address = 8'h00;
  logic [15:0] register_write_data = 16'h0000;
  logic [15:0] register_read_data;
  config_t hold_cfg;
  region_cfg_t [REGIONS-1:0] hold_regions;
  logic commit_toggle;
  logic commit_ack = 1'b0;
  logic status_seen;
  int errors = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  dcu_ring_registers #(
    .REGIONS(REGIONS)
  ) u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .video_reset_n(video_reset_n),
    .scan_en(1'b0),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .hold_cfg(hold_cfg),
    .hold_regions(hold_regions),
    .commit_toggle(commit_toggle),
    .commit_ack(commit_ack),
    .status_snapshot('0),
    .status_crc('0),
    .status_toggle(1'b0),
    .status_seen(status_seen)
  );

  // Video side: takes every commit a few ring cycles after the toggle flips
  always @(posedge clk) begin
    repeat (4) @(posedge clk);
    commit_ack <= commit_toggle;
  end

  task automatic error(input string what);
    $display("COMMIT RESET ERROR at %0t: %s", $time, what);
    errors++;
  endtask

  // One ring data word, driven at the falling edge and taken at the next rising edge
  task automatic write(input logic [7:0] address, input logic [15:0] data);
    @(negedge clk);
    register_write = 1'b1;
    register_address = address;
    register_write_data = data;
    @(negedge clk);
    register_write = 1'b0;
  endtask

  task automatic wait_decided();
    register_address = 8'h02;
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      register_address = 8'h02;
      #1;
      if (register_read_data[0] == 1'b0) return;
    end
    error("commit never decided");
  endtask

  // A set that differs from the reset values in every field the commit carries
  task automatic stage(input int variant, output config_t cfg, output region_cfg_t region);
    logic [31:0] base;
    logic [31:0] pt_base;
    panel_cfg_t panel;
    base = 32'h1234_5600 + 32'(variant) * 32'h0101_0000;
    pt_base = 32'h8000_0000 + 32'(variant) * 32'h0080_0000;
    write(8'h01, 16'h0003);
    write(8'h17, 16'h0080 + 16'(variant));
    write(8'h13, 16'd24 + 16'(variant));
    write(8'h14, 16'd27 + 16'(variant));
    for (int p = 0; p < 2; p++) begin
      write(8'h20 + 8'(8 * p), base[15:0]);
      write(8'h21 + 8'(8 * p), base[31:16] + 16'(p));
      write(8'h22 + 8'(8 * p), pt_base[15:0]);
      write(8'h23 + 8'(8 * p), pt_base[31:16] + 16'(p));
      write(8'h24 + 8'(8 * p), 16'd31);
    end
    write(8'h41, 16'd100);
    write(8'h43, 16'd20);
    write(8'h44, 16'hBEEF + 16'(variant));
    write(8'h45, 16'hDEAD);
    write(8'h46, 16'h0001);
    // Built whole, because Icarus drops a write to the first member of this struct
    panel = PANEL_RESET;
    panel.v_active = 11'd24 + 11'(variant);
    panel.v_total = 11'd27 + 11'(variant);
    cfg = {2'b11, base[31:8] + 24'h000100, pt_base[31:12] + 20'h00010, 6'd31, base[31:8], pt_base[31:12], 6'd31,
           8'h80 + 8'(variant), panel};
    region = '0;
    region.x_end = 11'd100;
    region.y_end = 11'd20;
    region.reference = {16'hDEAD, 16'hBEEF + 16'(variant)};
    region.enable = 1'b1;
  endtask

  initial begin
    config_t first_cfg;
    config_t second_cfg;
    region_cfg_t first_region;
    region_cfg_t second_region;
    config_t third_cfg;
    region_cfg_t third_region;
    logic toggle_before;
    config_t hold_before;
    region_cfg_t region_before;
    real lead;

    if (!$value$plusargs("lead=%f", lead)) lead = 0.3;

    // Video reset ends first, then the ring reset, as at power-up
    #(3.3 * PERIOD);
    video_reset_n = 1'b1;
    // The first edge after the video reset commits the staging registers by itself, their reset values while the
    // ring is still in reset
    @(posedge clk);
    #1;
    if (commit_toggle !== 1'b1) error("no automatic commit after the video reset at power-up");
    if (hold_cfg !== CONFIG_RESET) error("automatic commit at power-up did not hold the reset values");
    #(1.0 * PERIOD);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    wait_decided();

    // A plain commit, to show the check can see one
    stage(1, first_cfg, first_region);
    toggle_before = commit_toggle;
    write(8'h02, 16'h0001);
    #1;
    if (commit_toggle == toggle_before) error("plain commit did not flip the toggle");
    if (hold_cfg !== first_cfg) error($sformatf("plain commit held %h, staged %h", hold_cfg, first_cfg));
    if (hold_regions[0] !== first_region) error("plain commit did not hold region 0");
    wait_decided();

    // A video reset alone, with a staged set not committed: the first edge after it commits that set by itself
    stage(3, third_cfg, third_region);
    @(negedge clk);
    video_reset_n = 1'b0;
    repeat (3) @(negedge clk);
    video_reset_n = 1'b1;
    @(posedge clk);
    #1;
    if (commit_toggle !== 1'b1) error("no automatic commit after a video reset");
    if (hold_cfg !== third_cfg) error($sformatf("automatic commit after a video reset held %h, staged %h", hold_cfg,
                                                third_cfg));
    if (hold_regions[0] !== third_region) error("automatic commit after a video reset did not hold region 0");
    wait_decided();

    // The COMMIT data word is on the strobe while the ring reset falls lead ns before the edge that takes it
    stage(2, second_cfg, second_region);
    toggle_before = commit_toggle;
    hold_before = hold_cfg;
    region_before = hold_regions[0];
    @(negedge clk);
    register_write = 1'b1;
    register_address = 8'h02;
    register_write_data = 16'h0001;
    #(PERIOD / 2.0 - lead);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    register_write = 1'b0;
    $display("COMMIT RESET ring reset fell %0.2f ns before the edge: toggle %b to %b, hold %s, region 0 %s", lead,
             toggle_before, commit_toggle,
             hold_cfg === second_cfg ? "staged set" : hold_cfg === hold_before ? "unchanged" :
             hold_cfg === CONFIG_RESET ? "reset values" : "mixed",
             hold_regions[0] === second_region ? "staged" : hold_regions[0] === region_before ? "unchanged" :
             hold_regions[0] === '0 ? "reset values" : "mixed");

    // Taken whole or not at all
    if (commit_toggle != toggle_before) begin
      if (hold_cfg !== second_cfg) error($sformatf("toggle flipped with hold %h, staged %h", hold_cfg, second_cfg));
      if (hold_regions[0] !== second_region) error("toggle flipped without the staged region 0");
    end else begin
      if (hold_cfg !== hold_before) error("hold registers changed without a commit");
      if (hold_regions[0] !== region_before) error("region 0 hold changed without a commit");
    end

    // Nothing more happens while the reset is held
    toggle_before = commit_toggle;
    hold_before = hold_cfg;
    repeat (8) @(posedge clk);
    #1;
    if (commit_toggle != toggle_before || hold_cfg !== hold_before) error("commit state changed during the ring reset");

    if (errors == 0) $display("COMMIT RESET PASS");
    else $display("COMMIT RESET FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("COMMIT RESET FAIL: time-out");
    $finish;
  end

endmodule
