`timescale 1ns/1ps

module reset_unknowns_tb;

  localparam real CORE_PERIOD = 7.5;    // 133 MHz
  localparam real FE_PERIOD   = 20.0;   // 50 MHz
  localparam real PITCH       = 1.0;    // sample spacing
  localparam real OFFSET      = 0.45;   // clear of every clock edge plus the register delay

  // BOARD PINS
  reg         core_clk  = 1'b0;
  reg         fe_clk    = 1'b0;
  reg         rst_n     = 1'b0;
  wire        test_mode = 1'b0;
  wire        scan_en   = 1'b0;
  wire [31:0] fe_data   = 32'd0;
  wire        out_ready = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FE_PERIOD / 2) fe_clk = !fe_clk;

  `include "chip.vh"

  // RESET AND SAMPLING
  // rst_n is released off every clock edge, as a board reset would be.
  string  trace_file;
  real    release_time;
  real    end_time;
  integer trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("release=%f", release_time)
        || !$value$plusargs("end=%f", end_time)) begin
      $fatal(1, "reset_unknowns_tb: +trace, +release and +end are required");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "reset_unknowns_tb: cannot write %s", trace_file);
    end
    #(release_time) rst_n = 1'b1;
  end

  initial begin
    #(OFFSET);
    while ($realtime < end_time) begin
      $fdisplay(trace, "%0.3f %b %b %b %b", $realtime, out_data, out_frame, out_clk, spi_miso);
      #(PITCH);
    end
    $fclose(trace);
    $finish;
  end

endmodule
