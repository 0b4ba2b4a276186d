`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;  // 25 MHz tester clock

  // TESTER PINS
  reg         core_clk  = 1'b0;
  wire        fe_clk    = 1'b0;
  wire        rst_n     = 1'b1;
  wire        test_mode = 1'b1;
  wire        scan_en   = 1'b1;
  reg  [31:0] fe_data   = 32'd0;   // scan-in, {fe3_data, fe2_data, fe1_data, fe0_data}
  wire        out_ready = 1'b0;

  `include "chip.vh"

  // SHIFT
  // Inputs change a quarter period after the rising edge and out_data is
  // read a quarter period before the next one, as on the tester.
  reg [31:0] pattern [0:65535];
  string     pattern_file;
  string     trace_file;
  integer    cycles;
  integer    cycle;
  integer    trace;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +patterns, +trace and +cycles are required");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);
    end

    #(PERIOD);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      core_clk = 1'b1;
      #(PERIOD / 4) fe_data = pattern[cycle];
      #(PERIOD / 4) core_clk = 1'b0;
      #(PERIOD / 4) $fdisplay(trace, "%b", out_data);
      #(PERIOD / 4);
    end
    $fclose(trace);
    $display("scan_shift_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule
