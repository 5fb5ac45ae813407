// Pixel and fault output registers
module dcu_pixel_out (
  input  logic        clk_pair,
  input  logic        rst_pair_n,
  input  logic        pair_phase,
  input  logic [47:0] blend_pair,
  input  logic        video_de,
  input  logic        video_hsync,
  input  logic        video_vsync,
  input  logic [1:0]  translation_fault,
  input  logic [1:0]  underrun_pair,
  input  logic        bus_error_pair,
  input  logic        crc_fault_pair,
  output logic [47:0] pix_data,
  output logic        pix_de,
  output logic        pix_hsync,
  output logic        pix_vsync,
  output logic        fault_translation,
  output logic        fault_underrun,
  output logic        fault_crc,
  output logic        fault_bus
);

  // Pixel pins
  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      pix_data <= 48'd0;
      pix_de <= 1'b0;
      pix_hsync <= 1'b0;
      pix_vsync <= 1'b0;
    end else begin
      pix_data <= blend_pair;
      pix_de <= video_de;
      pix_hsync <= video_hsync;
      pix_vsync <= video_vsync;
    end
  end

  // Fault pins. The translation fault is a quad-cycle pulse and is taken once, at the end
  // of the first pair cycle of the quad cycle.
  always_ff @(posedge clk_pair or negedge rst_pair_n) begin
    if (!rst_pair_n) begin
      fault_translation <= 1'b0;
      fault_crc <= 1'b0;
      fault_bus <= 1'b0;
    end else begin
      fault_translation <= !pair_phase && translation_fault != 2'b00;
      fault_crc <= crc_fault_pair;
      fault_bus <= bus_error_pair;
    end
  end

  // The underrun flags are already registered one cycle after the failed read, which is
  // where the pin must show them, so they are only merged here.
  assign fault_underrun = underrun_pair != 2'b00;

endmodule
