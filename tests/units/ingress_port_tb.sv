`timescale 1ns / 1ps

module ingress_port_tb;

  // TIMING
  // Every third fe_clk edge comes 1 ns after a core_clk edge, which is where
  // the core reset is placed.
  localparam real FE_PERIOD    = 20.0;
  localparam real CORE_PERIOD  = 7.5;
  localparam real CORE_FIRST   = 4.0;     // first rising core_clk edge
  localparam real LAUNCH_DELAY = 4.0;
  localparam real RESET_LAG    = 1.0;

  localparam int DEPTH          = 48;
  localparam int SAMPLES        = 8;      // 12-byte packets, so six wrap the FIFO
  localparam int GAP_CYCLES     = 3;
  localparam int OPEN_CYCLES    = 40;     // fe_clk cycles for the FIFO to open
  localparam int RESET_CYCLES   = 60;
  localparam int TIMEOUT_CYCLES = 400;

  typedef logic [7:0] packet_t [$];

  // CLOCKS AND RESETS
  logic fe_clk;
  logic core_clk;
  logic fe_rst_n;
  logic core_rst_n;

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

  // UNITS
  logic        fe_valid;
  logic [7:0]  fe_data;
  logic        packet_available;
  logic [7:0]  read_data;
  logic        read_pop;
  logic        packet_done;
  logic        drop_evt;
  logic        framing_evt;
  logic        header_valid;
  logic [11:0] header_pixel;
  logic [3:0]  header_count_m1;
  logic [15:0] header_time;
  logic [3:0]  header_stamp;
  logic        header_first;
  logic        sample_valid;
  logic [7:0]  sample_data;
  logic        sample_last;

  ingress_port #(
    .DEPTH (DEPTH)
  ) dut (
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_rst_n),
    .fe_data          (fe_data),
    .fe_valid         (fe_valid),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_chip_rst_n  (1'b1),
    .scan_en          (1'b0),
    .packet_available (packet_available),
    .read_data        (read_data),
    .read_pop         (read_pop),
    .packet_done      (packet_done),
    .drop_evt         (drop_evt),
    .framing_evt      (framing_evt)
  );

  packet_parser u_parser (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .packet_available (packet_available),
    .read_data        (read_data),
    .read_pop         (read_pop),
    .packet_done      (packet_done),
    .cycle_stamp      (4'd0),
    .header_valid     (header_valid),
    .header_pixel     (header_pixel),
    .header_count_m1  (header_count_m1),
    .header_time      (header_time),
    .header_stamp     (header_stamp),
    .header_first     (header_first),
    .header_grant     (1'b1),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_last      (sample_last)
  );

  // BENCH STATE
  string   scenario;
  packet_t to_send [$];
  packet_t expected [$];
  packet_t delivered [$];
  int      drops;
  int      framing_errors;
  bit      sending;
  bit      failed;

  function automatic void fail(input string message);
    $display("FAIL ingress_port %s at %0t: %s", scenario, $realtime, message);
    failed = 1'b1;
    $fatal(1, "%s", message);
  endfunction

  function automatic string describe(input packet_t packet);
    return $sformatf("pixel 0x%03h, %0d samples, time %0d", {packet[0], packet[1][7:4]},
                     int'(packet[1][3:0]) + 1, {packet[2], packet[3]});
  endfunction

  function automatic int delivered_index(input packet_t packet);
    foreach (delivered[i]) begin
      if (delivered[i] == packet) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic packet_t make_packet(input int index);
    packet_t     packet;
    logic [11:0] pixel;
    logic [15:0] time_stamp;

    pixel      = 12'h120 + 12'(index);
    time_stamp = 16'(1000 + 10 * index);
    packet.push_back(pixel[11:4]);
    packet.push_back({pixel[3:0], 4'(SAMPLES - 1)});
    packet.push_back(time_stamp[15:8]);
    packet.push_back(time_stamp[7:0]);
    for (int i = 0; i < SAMPLES; i++) begin
      packet.push_back(8'(16 * index + i + 1));
    end
    return packet;
  endfunction

  // PORT DRIVER
  initial begin
    packet_t packet;
    int      position;
    int      gap;

    fe_valid = 1'b0;
    fe_data  = '0;
    sending  = 1'b0;
    position = 0;
    gap      = 0;
    forever begin
      @(posedge fe_clk);
      #(LAUNCH_DELAY);
      if (position == packet.size() && gap == 0 && to_send.size() != 0) begin
        packet   = to_send.pop_front();
        position = 0;
      end
      if (position < packet.size()) begin
        fe_valid = 1'b1;
        fe_data  = packet[position];
        position++;
        if (position == packet.size()) begin
          gap = GAP_CYCLES;
        end
      end else begin
        fe_valid = 1'b0;
        fe_data  = '0;
        if (gap > 0) begin
          gap--;
        end
      end
      sending = position < packet.size() || gap > 0 || to_send.size() != 0;
    end
  end

  // PACKET MONITOR
  // A packet is delivered as a granted header and its sample stream.
  packet_t arriving;
  bit      streaming;

  initial begin
    streaming = 1'b0;
  end

  always @(posedge core_clk) begin
    if (drop_evt === 1'b1) begin
      drops++;
    end
    if (framing_evt === 1'b1) begin
      framing_errors++;
    end

    if (header_valid === 1'b1) begin
      if (streaming) begin
        fail("header while samples are due");
      end
      arriving.delete();
      arriving.push_back(header_pixel[11:4]);
      arriving.push_back({header_pixel[3:0], header_count_m1});
      arriving.push_back(header_time[15:8]);
      arriving.push_back(header_time[7:0]);
      streaming = 1'b1;
    end

    if (sample_valid === 1'b1) begin
      if (!streaming) begin
        fail("sample without a header");
      end
      arriving.push_back(sample_data);
      if (sample_last) begin
        streaming = 1'b0;
        if (expected.size() == 0 && delivered_index(arriving) >= 0) begin
          fail($sformatf("packet delivered again with none published: %s, first delivered as packet %0d",
                         describe(arriving), delivered_index(arriving) + 1));
        end else if (expected.size() == 0) begin
          fail($sformatf("packet delivered with none published: %s", describe(arriving)));
        end else if (arriving != expected[0]) begin
          fail($sformatf("packet delivered is %s, expected %s", describe(arriving), describe(expected[0])));
        end
        delivered.push_back(expected.pop_front());
      end
    end
  end

  // HELPERS
  task automatic fe_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic send(input int first, input int count, input bit published);
    for (int i = first; i < first + count; i++) begin
      to_send.push_back(make_packet(i));
      if (published) begin
        expected.push_back(make_packet(i));
      end
    end
  endtask

  task automatic await_idle(input string what);
    int cycles;
    cycles = 0;
    while (sending || expected.size() != 0 || streaming) begin
      if (cycles == TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d packets not delivered after %0d fe_clk cycles, %0d drops and %0d framing errors",
                       what, expected.size(), TIMEOUT_CYCLES, drops, framing_errors));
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
    logic [6:0] position_stage;

    case (name)
      "fe_open": begin
        open_stage = dut.u_fe_open_sync.first_stage;
        force dut.u_fe_open_sync.first_stage = open_stage;
        @(posedge core_clk);
        #0.5;
        release dut.u_fe_open_sync.first_stage;
      end
      "packet_count": begin
        position_stage = dut.u_packet_count_sync.first_stage;
        force dut.u_packet_count_sync.first_stage = position_stage;
        @(posedge core_clk);
        #0.5;
        release dut.u_packet_count_sync.first_stage;
      end
      "core_open": begin
        open_stage = dut.u_core_open_sync.first_stage;
        force dut.u_core_open_sync.first_stage = open_stage;
        @(posedge fe_clk);
        #0.5;
        release dut.u_core_open_sync.first_stage;
      end
      "read_position": begin
        position_stage = dut.u_read_position_sync.first_stage;
        force dut.u_read_position_sync.first_stage = position_stage;
        @(posedge fe_clk);
        #0.5;
        release dut.u_read_position_sync.first_stage;
      end
      default: begin
        fail($sformatf("no synchronizer %s", name));
      end
    endcase
  endtask

  task automatic check_events(input int drops_expected);
    if (drops != drops_expected || framing_errors != 0) begin
      fail($sformatf("%0d drops and %0d framing errors counted, %0d and 0 expected", drops, framing_errors,
                     drops_expected));
    end
  endtask

  // FRONT-END RESET
  // Six packets are delivered and the FIFO has wrapped. The front-end reset
  // falls 1 ns after an fe_clk edge with one core-side synchronizer held back,
  // and nothing may be delivered until new packets are sent after the release.
  task automatic fe_reset(input string late_sync);
    send(0, 6, 1'b1);
    await_idle("before the front-end reset");

    @(posedge fe_clk);
    #(RESET_LAG);
    fe_rst_n = 1'b0;
    hold_first_stage(late_sync);
    fe_cycles(RESET_CYCLES);

    @(posedge fe_clk);
    #(RESET_LAG);
    fe_rst_n = 1'b1;
    fe_cycles(OPEN_CYCLES);
    if (delivered.size() != 6) begin
      fail($sformatf("%0d packets delivered after the front-end reset, none expected", delivered.size() - 6));
    end

    send(6, 2, 1'b1);
    await_idle("after the front-end reset");
    check_events(0);
  endtask

  // CORE RESET
  // Six packets are delivered and the FIFO has wrapped. The core reset falls
  // 1 ns before the fe_clk edge that takes the first byte of a packet, with
  // one front-end synchronizer held back. That packet and one later in the
  // reset are dropped and counted, and packets sent after the release arrive.
  task automatic core_reset(input string late_sync);
    realtime launch_edge;

    send(0, 6, 1'b1);
    await_idle("before the core reset");

    @(posedge fe_clk);
    while (($realtime - 1.5 * FE_PERIOD) / (3.0 * FE_PERIOD) != $floor(($realtime - 1.5 * FE_PERIOD) / (3.0 * FE_PERIOD))) begin
      @(posedge fe_clk);
    end
    launch_edge = $realtime;
    send(6, 1, 1'b0);
    while ($realtime < launch_edge + FE_PERIOD - RESET_LAG) begin
      @(posedge core_clk);
    end
    core_rst_n = 1'b0;
    hold_first_stage(late_sync);
    fe_cycles(RESET_CYCLES / 2);
    send(7, 1, 1'b0);
    fe_cycles(RESET_CYCLES / 2);

    @(posedge core_clk);
    core_rst_n = 1'b1;
    fe_cycles(OPEN_CYCLES);
    if (delivered.size() != 6) begin
      fail($sformatf("%0d packets delivered after the core reset, none expected", delivered.size() - 6));
    end
    check_events(2);

    send(8, 2, 1'b1);
    await_idle("after the core reset");
    check_events(2);
  endtask

  // SEQUENCE
  initial begin
    failed         = 1'b0;
    drops          = 0;
    framing_errors = 0;
    fe_rst_n       = 1'b0;
    core_rst_n     = 1'b0;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "";
    end

    fe_cycles(4);
    #(RESET_LAG);
    fe_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    fe_cycles(OPEN_CYCLES);

    case (scenario)
      "fe_reset_count_first":     fe_reset("fe_open");
      "fe_reset_open_first":      fe_reset("packet_count");
      "core_reset_position_first": core_reset("core_open");
      "core_reset_open_first":    core_reset("read_position");
      default:                    fail($sformatf("unknown +scenario=%s", scenario));
    endcase

    if (!failed) begin
      $display("PASS ingress_port %s: %0d packets delivered, %0d drops", scenario, delivered.size(), drops);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog");
  end

endmodule
