`timescale 1ns / 1ps

module output_link_tb;

  // TIMING
  // Every third fe_clk edge comes 1 ns after a core_clk edge, which is where
  // the core reset is placed.
  localparam real FE_PERIOD     = 20.0;
  localparam real CORE_PERIOD   = 7.5;
  localparam real CORE_FIRST    = 4.0;    // first rising core_clk edge
  localparam real CORE_DRIVE    = 1.0;
  localparam real READY_DRIVE   = 5.0;
  localparam real SAMPLE_DELAY  = 8.0;
  localparam real RESET_LEAD    = 1.0;

  localparam int OPEN_CYCLES    = 40;     // fe_clk cycles for the FIFO to open
  localparam int RESET_CYCLES   = 60;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int LINK_POINTS    = 5;      // four in the FIFO, one in the serializer

  // CLOCKS AND RESETS
  logic core_clk;
  logic fe_clk;
  logic core_rst_n;
  logic fe_rst_n;

  initial begin
    fe_clk = 1'b0;
    forever begin
      #(FE_PERIOD / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  initial begin
    core_clk = 1'b0;
    #(CORE_FIRST - CORE_PERIOD / 2.0);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // UNIT
  logic        point_valid;
  logic        point_ready;
  logic [47:0] point_data;
  logic        point_out_evt;
  logic        out_ready;
  logic [7:0]  out_data;
  logic        out_frame;
  logic        out_clk;

  output_link dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .point_valid   (point_valid),
    .point_ready   (point_ready),
    .point_data    (point_data),
    .point_out_evt (point_out_evt),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_frame     (out_frame),
    .out_clk       (out_clk)
  );

  // BENCH STATE
  string       scenario;
  logic [47:0] offered [$];
  logic [47:0] waiting [$];       // accepted and not yet on the link
  logic [47:0] sent [$];
  int          accepted_count;
  int          received_count;
  bit          fifo_full_reset;   // front end in reset with the FIFO full
  bit          failed;

  function automatic void fail(input string message);
    $display("FAIL output_link %s at %0t: %s", scenario, $realtime, message);
    failed = 1'b1;
    $fatal(1, "%s", message);
  endfunction

  function automatic int sent_index(input logic [47:0] point);
    foreach (sent[i]) begin
      if (sent[i] == point) begin
        return i;
      end
    end
    return -1;
  endfunction

  // POINT SOURCE
  always @(posedge core_clk) begin
    if (point_valid === 1'b1 && point_ready === 1'b1) begin
      if (fifo_full_reset) begin
        fail($sformatf("point 0x%012h accepted into a full FIFO while the front end is in reset", point_data));
      end
      waiting.push_back(point_data);
      void'(offered.pop_front());
      accepted_count++;
    end
    #(CORE_DRIVE);
    point_valid = offered.size() != 0;
    point_data  = offered.size() != 0 ? offered[0] : '0;
  end

  // RECEIVER
  logic [47:0] point;
  int          point_bytes;

  initial begin
    point       = '0;
    point_bytes = 0;
    forever begin
      @(out_clk);
      #(SAMPLE_DELAY);
      if (!out_frame) begin
        point_bytes = 0;
      end else begin
        if (point_bytes == 0 && !out_clk) begin
          fail("point begins with out_clk low");
        end
        point = {point[39:0], out_data};
        point_bytes++;
        if (point_bytes == 6) begin
          point_bytes = 0;
          received_count++;
          if (waiting.size() == 0 && sent_index(point) >= 0) begin
            fail($sformatf("point 0x%012h left again with no point waiting, first sent as point %0d",
                           point, sent_index(point) + 1));
          end else if (waiting.size() == 0) begin
            fail($sformatf("point 0x%012h left with no point waiting", point));
          end else if (point != waiting[0]) begin
            fail($sformatf("point 0x%012h left, expected 0x%012h", point, waiting[0]));
          end
          sent.push_back(waiting.pop_front());
        end
      end
    end
  end

  // HELPERS
  task automatic fe_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  function automatic logic [47:0] make_point(input int index);
    return {12'h5A0 + 12'(index), 16'h1000 + 16'(index * 16'h0111), 4'(index), 13'(index * 100 + 7), 3'b000};
  endfunction

  task automatic offer(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      offered.push_back(make_point(i));
    end
  endtask

  task automatic await_idle(input string what);
    int cycles;
    cycles = 0;
    while (offered.size() != 0 || waiting.size() != 0 || point_bytes != 0) begin
      if (cycles == TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d points still offered and %0d waiting after %0d fe_clk cycles",
                       what, offered.size(), waiting.size(), TIMEOUT_CYCLES));
      end
      fe_cycles(1);
      cycles++;
    end
    fe_cycles(10);
  endtask

  // The first stage of the named synchronizer keeps its value over the next
  // edge of its clock, so it takes the reset change one edge after the other
  // synchronizer of its pair. The hierarchical names must exist, or the bench
  // does not build.
  task automatic hold_first_stage(input string name);
    logic       open_stage;
    logic [2:0] pointer_stage;

    case (name)
      "core_open": begin
        open_stage = dut.u_core_open_sync.first_stage;
        force dut.u_core_open_sync.first_stage = open_stage;
        @(posedge fe_clk);
        #0.5;
        release dut.u_core_open_sync.first_stage;
      end
      "write_pointer": begin
        pointer_stage = dut.u_write_pointer_sync.first_stage;
        force dut.u_write_pointer_sync.first_stage = pointer_stage;
        @(posedge fe_clk);
        #0.5;
        release dut.u_write_pointer_sync.first_stage;
      end
      "fe_open": begin
        open_stage = dut.u_fe_open_sync.first_stage;
        force dut.u_fe_open_sync.first_stage = open_stage;
        @(posedge core_clk);
        #0.5;
        release dut.u_fe_open_sync.first_stage;
      end
      "read_pointer": begin
        pointer_stage = dut.u_read_pointer_sync.first_stage;
        force dut.u_read_pointer_sync.first_stage = pointer_stage;
        @(posedge core_clk);
        #0.5;
        release dut.u_read_pointer_sync.first_stage;
      end
      default: begin
        fail($sformatf("no synchronizer %s", name));
      end
    endcase
  endtask

  // CORE RESET
  // Six points pass and the FIFO empties. The core reset then falls 1 ns
  // before an fe_clk edge, with one synchronizer of the pair held back, and
  // no point may follow until new ones are offered after the release.
  task automatic core_reset(input string late_sync);
    offer(0, 6);
    await_idle("before the core reset");

    @(posedge core_clk);
    while (($realtime + RESET_LEAD - FE_PERIOD / 2.0) / FE_PERIOD
           != $floor(($realtime + RESET_LEAD - FE_PERIOD / 2.0) / FE_PERIOD)) begin
      @(posedge core_clk);
    end
    core_rst_n = 1'b0;
    waiting.delete();
    hold_first_stage(late_sync);
    fe_cycles(RESET_CYCLES);

    @(posedge core_clk);
    core_rst_n = 1'b1;
    fe_cycles(OPEN_CYCLES);
    if (received_count != 6) begin
      fail($sformatf("%0d points left after the core reset, none expected", received_count - 6));
    end

    offer(6, 3);
    await_idle("after the core reset");
  endtask

  // FRONT-END RESET
  // Six points pass, so that the read pointer is away from zero. With
  // out_ready low the FIFO then fills and the core holds back further points.
  // The front-end reset falls 1 ns after an fe_clk edge, with one core-side
  // synchronizer held back. The FIFO's points are lost, no point may be
  // accepted until the link reopens, and the held points follow in order.
  task automatic fe_reset(input string late_sync);
    offer(0, 6);
    await_idle("before the front-end reset");

    @(posedge fe_clk);
    #(READY_DRIVE);
    out_ready = 1'b0;
    offer(6, 8);
    fe_cycles(20);
    if (point_ready !== 1'b0 || offered.size() != 8 - LINK_POINTS) begin
      fail($sformatf("FIFO not full with out_ready low: %0d of 8 points accepted", accepted_count - 6));
    end

    @(posedge fe_clk);
    #(RESET_LEAD);
    fe_rst_n = 1'b0;
    fifo_full_reset = 1'b1;
    waiting.delete();
    hold_first_stage(late_sync);
    fe_cycles(RESET_CYCLES);

    @(posedge fe_clk);
    #(RESET_LEAD);
    fe_rst_n = 1'b1;
    @(posedge fe_clk);
    #(READY_DRIVE);
    out_ready = 1'b1;
    while (!(point_valid && point_ready)) begin
      @(posedge core_clk);
      #(CORE_DRIVE + 0.1);
    end
    fifo_full_reset = 1'b0;
    await_idle("after the front-end reset");
    if (received_count != 6 + 8 - LINK_POINTS) begin
      fail($sformatf("%0d points left after the front-end reset, %0d expected", received_count - 6, 8 - LINK_POINTS));
    end
  endtask

  // SEQUENCE
  initial begin
    failed          = 1'b0;
    fifo_full_reset = 1'b0;
    accepted_count  = 0;
    received_count  = 0;
    point_valid     = 1'b0;
    point_data      = '0;
    out_ready       = 1'b1;
    core_rst_n      = 1'b0;
    fe_rst_n        = 1'b0;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "";
    end

    fe_cycles(4);
    #(RESET_LEAD);
    fe_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    fe_cycles(OPEN_CYCLES);

    case (scenario)
      "core_reset_pointer_first": core_reset("core_open");
      "core_reset_open_first":    core_reset("write_pointer");
      "fe_reset_pointer_first":   fe_reset("fe_open");
      "fe_reset_open_first":      fe_reset("read_pointer");
      default:                    fail($sformatf("unknown +scenario=%s", scenario));
    endcase

    if (!failed) begin
      $display("PASS output_link %s: %0d points accepted, %0d received", scenario, accepted_count,
               received_count);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog");
  end

endmodule
