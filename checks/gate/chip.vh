// CHIP
// The including bench declares core_clk, fe_clk, rst_n, test_mode, scan_en,
// fe_data and out_ready first. Every other input is held at its idle level.
wire [7:0] out_data;
wire       out_frame;
wire       out_clk;
wire       spi_miso;

pixel_aggregator chip (
  .core_clk  (core_clk),
  .fe_clk    (fe_clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .fe0_data  (fe_data[7:0]),
  .fe1_data  (fe_data[15:8]),
  .fe2_data  (fe_data[23:16]),
  .fe3_data  (fe_data[31:24]),
  .fe0_valid (1'b0),
  .fe1_valid (1'b0),
  .fe2_valid (1'b0),
  .fe3_valid (1'b0),
  .out_ready (out_ready),
  .spi_sclk  (1'b0),
  .spi_cs_n  (1'b1),
  .spi_mosi  (1'b0),
  .spi_miso  (spi_miso),
  .out_data  (out_data),
  .out_frame (out_frame),
  .out_clk   (out_clk)
);
