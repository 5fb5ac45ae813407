// Register ring node. Every valid word is passed on one clk_ring cycle later, and words alternate between header
// and data. A write or read header carrying our node number is answered in place: it leaves as a response, and the
// data word that follows is written to the register file (write) or replaced by the register's value (read). The
// output stage is cleared as the ring reset falls, and the framing a few edges later on a clock edge, so that the write
// strobe into the register file never changes between edges.
module dcu_ring_node #(
  parameter logic [5:0] NODE_ID = 6'h05
) (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  output logic register_write,
  output logic [7:0] register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  logic expect_data;
  logic served_write;
  logic served_read;
  logic header_for_node;
  logic header_is_write;
  logic header_is_read;

  // Header decode
  assign header_is_write = ring_in_data[15:14] == OP_WRITE;
  assign header_is_read = ring_in_data[15:14] == OP_READ;
  assign header_for_node = ring_in_data[13:8] == NODE_ID && (header_is_write || header_is_read);

  // Packet framing
  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      expect_data <= 1'b0;
      served_write <= 1'b0;
      served_read <= 1'b0;
      register_address <= 8'h00;
    end else if (ring_in_valid) begin
      expect_data <= ~expect_data;
      served_write <= !expect_data && header_for_node && header_is_write;
      served_read <= !expect_data && header_for_node && header_is_read;
      if (!expect_data) begin
        register_address <= ring_in_data[7:0];
      end
    end
  end

  // Write strobe on the data word
  assign register_write = ring_in_valid && expect_data && served_write;
  assign register_write_data = ring_in_data;

  // Output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'h0000;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        if (!expect_data && header_for_node) begin
          ring_out_data <= {OP_RESPONSE, ring_in_data[13:0]};
        end else if (expect_data && served_read) begin
          ring_out_data <= register_read_data;
        end else begin
          ring_out_data <= ring_in_data;
        end
      end
    end
  end

endmodule
