`timescale 1ns / 1ps

module pixel_aggregator_tb;

  // TIMING
  localparam real FE_PERIOD    = 20.0;
  localparam real SPI_PERIOD   = 100.0;
  localparam real CORE_OFFSET  = 1.3;
  localparam real FE_OFFSET    = 2.9;
  localparam real LAUNCH_DELAY = 4.0;    // inside the 2 to 13 ns input window
  localparam real SPI_LEAD     = 13.1;   // keeps spi_sclk edges off the other clocks
  localparam real SPI_GAP      = 200.0;

  // Each output byte is taken 8 ns after the out_clk edge that launches it.
  // That lies inside the pads' 6 to 11 ns window and inside the zero-delay
  // window of RTL, where data and out_clk change in the same step.
  localparam real SAMPLE_DELAY = 8.0;

  // Commands resume 5 ns after an fe_clk edge, after the port drivers have
  // launched, so a packet queued by a command leaves in the next cycle.
  localparam real CONTROL_DELAY = 5.0;

  // out_ready changes at a drawn time inside its 2 to 9 ns budget after the
  // fe_clk edge, in steps of 0.1 ns.
  localparam real READY_DELAY_MIN   = 2.0;
  localparam int  READY_DELAY_STEPS = 70;
  localparam int  READY_SEED        = 26;

  // Chip select rises 2 ns after the last rising edge, with spi_sclk still
  // high, so every frame also checks that the word survives an early release.
  localparam real CS_RELEASE   = 2.0;

  // LIMITS
  localparam int STIM_WORDS        = 65536;
  localparam int EXPECT_WORDS      = 16384;
  localparam int WATCHDOG_CYCLES   = 50000;   // fe_clk cycles without progress
  localparam int RESET_CYCLES      = 10;
  localparam int SETTLE_CYCLES     = 11;
  localparam int MAX_PACKET        = 36;      // header, 16 samples and extension

  // EXPECTED LINES
  localparam logic [15:0] OPTIONAL_FIRST = 16'h8000;
  localparam logic [15:0] OPTIONAL_LAST  = 16'hFFFE;
  localparam logic [15:0] LOOSE_GROUP    = 16'h4000;   // late flag not compared
  localparam logic [47:0] LATE_FLAG      = 48'h2;

  // COMMANDS
  localparam logic [3:0] OP_SEND    = 4'h1;
  localparam logic [3:0] OP_WAIT    = 4'h2;
  localparam logic [3:0] OP_DRAIN   = 4'h3;
  localparam logic [3:0] OP_SPI_WR  = 4'h4;
  localparam logic [3:0] OP_SPI_RD  = 4'h5;
  localparam logic [3:0] OP_READY   = 4'h6;
  localparam logic [3:0] OP_RESET   = 4'h7;
  localparam logic [3:0] OP_POINTS  = 4'h8;
  localparam logic [3:0] OP_QUIET   = 4'h9;
  localparam logic [3:0] OP_FIGURE  = 4'hA;
  localparam logic [3:0] OP_SPI_RAW = 4'hB;
  localparam logic [3:0] OP_COUNT   = 4'hC;
  localparam logic [3:0] OP_END     = 4'hF;

  localparam logic [1:0] MODE_NORMAL   = 2'd0;
  localparam logic [1:0] MODE_TRUNCATE = 2'd1;
  localparam logic [1:0] MODE_EXTEND   = 2'd2;

  // REGISTERS
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_DROPS   = 7'h10;
  localparam logic [6:0] REG_LATENCY = 7'h20;

  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_FE_RESET   = 16'h0004;

  // A cut frame carries a write that would hold both soft resets, so any
  // part of it that wrongly lands stops the traffic of the case.
  localparam logic [31:0] CUT_FRAME = {1'b1, REG_CONTROL, 8'h00, CONTROL_CORE_RESET | CONTROL_FE_RESET};

  typedef struct packed {
    logic [15:0]                 idle;
    logic [5:0]                  length;   // bytes with valid high
    logic [MAX_PACKET-1:0][7:0]  bytes;
  } packet_t;

  // CHIP PORTS
  logic             core_clk;
  logic             fe_clk;
  logic             rst_n;
  logic             spi_sclk;
  logic             spi_cs_n;
  logic             spi_mosi;
  logic             scan_en;
  logic             test_mode;
  logic             out_ready;
  wire              spi_miso;
  wire  [7:0]       out_data;
  wire              out_frame;
  wire              out_clk;

  pixel_aggregator dut (
    .fe0_data  (g_port[0].data),
    .fe0_valid (g_port[0].valid),
    .fe1_data  (g_port[1].data),
    .fe1_valid (g_port[1].valid),
    .fe2_data  (g_port[2].data),
    .fe2_valid (g_port[2].valid),
    .fe3_data  (g_port[3].data),
    .fe3_valid (g_port[3].valid),
    .fe_clk    (fe_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .out_data  (out_data),
    .out_frame (out_frame),
    .out_clk   (out_clk),
    .out_ready (out_ready)
  );

  // BENCH STATE
  string        test_name;
  string        case_name;
  real          core_period;
  logic [31:0]  stim [STIM_WORDS];
  logic [63:0]  expected [EXPECT_WORDS];
  bit           matched [EXPECT_WORDS];
  int           expected_count;
  int           expected_position;
  int           points_received;
  int           points_awaited;
  int           quiet_cycles;
  int           ready_seed;
  int           idle_cycles;
  int           watchdog_limit;
  bit           trace;
  bit           receiver_on;
  bit           reset_active;
  int           link_resets;
  realtime      fe_edge_time;
  packet_t      port_queue [4][$];
  int           packets_queued [4];
  bit           accounting;
  longint       offered_bytes [4];
  longint       offered_packets [4];

  // REPORTING
  function automatic string describe(input logic [47:0] point);
    return $sformatf("pixel 0x%03h centroid %0d+%0d/16 charge %0d evicted %0d late %0d lsb %0d",
                     point[47:36], point[35:20], point[19:16], point[15:3],
                     point[2], point[1], point[0]);
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
    $fatal(1, "%s", message);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.5;
    end
    core_clk = 1'b0;
    #(CORE_OFFSET);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fe_clk = 1'b0;
    fe_edge_time = 0.0;
    #(FE_OFFSET);
    forever begin
      #(FE_PERIOD / 2.0);
      fe_edge_time = $realtime;
      fe_clk = ~fe_clk;
    end
  end

  // FORWARDED CLOCK EDGES
  // out_clk rises only while fe_clk is high and falls only while it is low,
  // less than half a period after that fe_clk edge: each edge of out_clk is
  // launched by the fe_clk edge of the same sense, which is how the func
  // constraints time the forwarded clock. A reset that clears the lane is
  // the one other cause of a falling edge: the pin reset, or a front-end
  // soft reset, which any control register write with its bit set holds.
  // Before the first fe_clk edge the lane holds whatever its flops started
  // with (the gate-level runs start them at random or all ones), so the
  // check begins at that edge.
  logic out_clk_last;
  bit   fe_reset_written;
  initial begin
    out_clk_last     = 1'bx;
    fe_reset_written = 1'b0;
  end
  always @(out_clk) begin
    if ((out_clk_last === 1'b0 || out_clk_last === 1'b1)
        && (out_clk === 1'b0 || out_clk === 1'b1)
        && fe_edge_time > 0.0 && !reset_active && !(fe_reset_written && !out_clk)) begin
      if (fe_clk !== out_clk || $realtime - fe_edge_time >= FE_PERIOD / 2.0) begin
        fail($sformatf("out_clk %s %0.3f ns after an fe_clk edge with fe_clk %b",
                       out_clk ? "rose" : "fell", $realtime - fe_edge_time, fe_clk));
      end
    end
    out_clk_last = out_clk;
  end

  // WATCHDOG
  always @(posedge fe_clk) begin
    idle_cycles++;
    if (idle_cycles > watchdog_limit) begin
      fail($sformatf("watchdog, no progress for %0d fe_clk cycles (%0d points received, %0d expected)",
                     watchdog_limit, points_received, expected_count));
    end
  end

  always @(posedge fe_clk) begin
    quiet_cycles++;
  end

  // OUT_READY SAMPLES
  // out_ready is taken at every rising edge of out_clk. The sample of the
  // edge before counts only when that edge came one fe_clk period earlier,
  // so a point right after the link restarts has no high sample to lean on.
  realtime ready_edge_time;
  realtime ready_previous_time;
  logic    ready_sample;
  logic    ready_previous;
  logic    ready_before_previous;
  initial begin
    ready_edge_time       = 0.0;
    ready_previous_time   = 0.0;
    ready_sample          = 1'b0;
    ready_previous        = 1'b0;
    ready_before_previous = 1'b0;
  end
  always @(posedge out_clk) begin
    if ($realtime - ready_edge_time > 1.5 * FE_PERIOD) begin
      ready_sample = 1'b0;
    end
    ready_before_previous = ready_previous;
    ready_previous        = ready_sample;
    ready_previous_time   = ready_edge_time;
    ready_sample          = out_ready;
    ready_edge_time       = $realtime;
  end

  // PORT DRIVERS
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       valid;
    logic [7:0] data;
    bit         busy;

    initial begin
      packet_t packet;
      int      position;
      int      idle_left;

      packet    = '0;
      position  = 0;
      idle_left = 0;
      valid     = 1'b0;
      data      = 8'h00;
      busy      = 1'b0;
      forever begin
        if (!busy && !valid && port_queue[p].size() == 0) begin
          @(packets_queued[p]);
        end
        @(posedge fe_clk);
        #(LAUNCH_DELAY);

        if (position == int'(packet.length) && idle_left == 0 && port_queue[p].size() != 0) begin
          packet    = port_queue[p].pop_front();
          position  = 0;
          idle_left = int'(packet.idle);
        end

        if (idle_left > 0) begin
          idle_left--;
          valid = 1'b0;
          data  = 8'($urandom);
        end else if (position < int'(packet.length)) begin
          if (accounting) begin
            offered_bytes[p]++;
            if (position == 0) begin
              offered_packets[p]++;
            end
          end
          valid = 1'b1;
          data  = packet.bytes[position];
          position++;
        end else begin
          valid = 1'b0;
          data  = 8'($urandom);
        end
        busy = idle_left > 0 || position < int'(packet.length);
      end
    end
  end

  function automatic bit ports_busy();
    return port_queue[0].size() != 0 || port_queue[1].size() != 0 ||
           port_queue[2].size() != 0 || port_queue[3].size() != 0 ||
           g_port[0].busy || g_port[1].busy || g_port[2].busy || g_port[3].busy;
  endfunction

  // OUTPUT RECEIVER
  function automatic bit optional_line(input int index);
    return expected[index][63:48] >= OPTIONAL_FIRST && expected[index][63:48] <= OPTIONAL_LAST;
  endfunction

  // An optional set ends at the first point that matches none of its
  // members; that point is then checked against the lines after the set.
  function automatic bit take_optional(input logic [47:0] point);
    int last;

    last = expected_position;
    while (last < expected_count && optional_line(last)) begin
      last++;
    end
    for (int i = expected_position; i < last; i++) begin
      if (!matched[i] && ((expected[i][47:0] ^ point) & ~LATE_FLAG) == '0) begin
        matched[i] = 1'b1;
        return 1'b1;
      end
    end
    expected_position = last;
    return 1'b0;
  endfunction

  function automatic void check_point(input logic [47:0] point);
    logic [15:0] group;
    logic [47:0] compared;
    bit          found;

    points_received++;
    idle_cycles = 0;
    if (expected_position < expected_count && optional_line(expected_position)) begin
      if (take_optional(point)) begin
        return;
      end
    end
    if (expected_position >= expected_count) begin
      fail($sformatf("extra point %0d: %s", points_received, describe(point)));
    end

    group = expected[expected_position][63:48];
    if (group == 16'h0000) begin
      if (expected[expected_position][47:0] !== point) begin
        fail($sformatf("point %0d is %s, expected %s", points_received, describe(point),
                       describe(expected[expected_position][47:0])));
      end
      expected_position++;
      return;
    end

    compared = (group & LOOSE_GROUP) != '0 ? ~LATE_FLAG : '1;
    found = 1'b0;
    for (int i = expected_position; i < expected_count && expected[i][63:48] == group; i++) begin
      if (!matched[i] && ((expected[i][47:0] ^ point) & compared) == '0) begin
        matched[i] = 1'b1;
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("point %0d is %s, not in order group %0d, next of which is %s", points_received,
                     describe(point), group, describe(expected[expected_position][47:0])));
    end
    while (expected_position < expected_count && matched[expected_position]) begin
      expected_position++;
    end
  endfunction

  // The receiver sleeps while the link is idle. A first byte is taken
  // SAMPLE_DELAY after the fe_clk edge that raised out_frame, which in RTL
  // is the same step as the out_clk edge that launched it.
  initial begin
    logic [47:0] point;
    int          point_bytes;
    int          point_resets;

    point        = '0;
    point_bytes  = 0;
    point_resets = 0;
    forever begin
      if (point_bytes == 0 && !out_frame) begin
        @(posedge out_frame);
        if ($realtime - fe_edge_time < SAMPLE_DELAY) begin
          #(SAMPLE_DELAY - ($realtime - fe_edge_time));
        end
      end else begin
        @(out_clk);
        #(SAMPLE_DELAY);
      end

      if (!receiver_on) begin
        point_bytes = 0;
      end else if (!out_frame) begin
        if (point_bytes != 0 && !reset_active && point_resets == link_resets) begin
          fail($sformatf("out_frame fell after %0d bytes of a point", point_bytes));
        end
        point_bytes = 0;
      end else begin
        quiet_cycles = 0;
        if (point_bytes == 0) begin
          point_resets = link_resets;
          if (!out_clk) begin
            fail("point begins with out_clk low");
          end
          if (ready_previous !== 1'b1 || $realtime - ready_edge_time >= FE_PERIOD / 2.0) begin
            fail($sformatf("point begins at the out_clk edge at %0t with out_ready samples %b at %0t (edge before), %b before that and %b at the edge itself",
                           ready_edge_time, ready_previous, ready_previous_time, ready_before_previous,
                           ready_sample));
          end
        end
        point = {point[39:0], out_data};
        point_bytes++;
        if (point_bytes == 6) begin
          check_point(point);
          point_bytes = 0;
        end
      end
    end
  end

  // SPI MASTER
  task automatic spi_frame(input logic [31:0] frame, input int bits, output logic [15:0] read_data);
    read_data = '0;
    #(SPI_LEAD);
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[31-i];
      #(SPI_PERIOD / 2.0);

      // MISO is launched on the rising edge, so it is read just before it
      if (i >= 16) begin
        read_data[31-i] = spi_miso;
      end
      spi_sclk = 1'b1;
      if (i == bits - 1) begin
        break;
      end
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end

    #(CS_RELEASE);
    spi_cs_n = 1'b1;
    #(SPI_PERIOD / 2.0 - CS_RELEASE);
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    #(SPI_GAP);
    @(posedge fe_clk);
    #(CONTROL_DELAY);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    if (address == REG_CONTROL) begin
      fe_reset_written = (data & CONTROL_FE_RESET) != 0;
    end
    spi_frame({1'b1, address, 8'h00, data}, 32, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b0, address, 8'h00, 16'h0000}, 32, data);
  endtask

  // COMMAND HELPERS
  task automatic fe_cycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge fe_clk);
      #(CONTROL_DELAY);
    end
  endtask

  task automatic queue_packet(input logic [31:0] command, inout int pc);
    packet_t     packet;
    logic [31:0] header;
    logic [1:0]  port;
    logic [1:0]  mode;
    logic [7:0]  argument;
    int          samples;
    int          length;

    port     = command[27:26];
    mode     = command[25:24];
    argument = command[23:16];
    header   = stim[pc];
    pc++;
    samples  = int'(header[19:16]) + 1;

    packet = '0;
    packet.idle = command[15:0];
    packet.bytes[0] = header[31:24];
    packet.bytes[1] = header[23:16];
    packet.bytes[2] = header[15:8];
    packet.bytes[3] = header[7:0];
    for (int i = 0; i < samples; i++) begin
      packet.bytes[4+i] = stim[pc + i / 4][31 - 8 * (i % 4) -: 8];
    end
    pc += (samples + 3) / 4;

    length = 4 + samples;
    case (mode)
      MODE_NORMAL: begin
      end
      MODE_TRUNCATE: begin
        length = int'(argument);
      end
      MODE_EXTEND: begin
        length = length + int'(argument);
      end
      default: begin
        fail($sformatf("SEND with unknown mode %0d", mode));
      end
    endcase
    if (length > MAX_PACKET) begin
      fail($sformatf("SEND of %0d bytes is longer than the bench allows", length));
    end
    packet.length = 6'(length);

    port_queue[port].push_back(packet);
    packets_queued[port]++;
  endtask

  // The change lands after the commands have resumed when its delay is
  // longer than CONTROL_DELAY, so it is left to a process of its own.
  task automatic set_ready(input logic value);
    realtime delay;

    delay = READY_DELAY_MIN + real'($unsigned($random(ready_seed)) % (READY_DELAY_STEPS + 1)) / 10.0;
    @(posedge fe_clk);
    fork
      begin
        #(delay);
        out_ready = value;
      end
    join_none
    #(CONTROL_DELAY);
  endtask

  // A point cut by a reset of the link is dropped without a failure
  task automatic chip_reset(input int cycles);
    reset_active = 1'b1;
    link_resets++;
    rst_n = 1'b0;
    fe_cycles(cycles);
    rst_n = 1'b1;
    fe_cycles(1);
    reset_active = 1'b0;
  endtask

  task automatic soft_reset(input logic [15:0] bit_mask, input int cycles);
    reset_active = 1'b1;
    if (bit_mask == CONTROL_FE_RESET) begin
      link_resets++;
    end
    spi_write(REG_CONTROL, bit_mask);
    fe_cycles(cycles);
    spi_write(REG_CONTROL, 16'h0000);
    reset_active = 1'b0;
  endtask

  task automatic print_latency();
    logic [15:0] value;
    for (int bank = 0; bank < 4; bank++) begin
      spi_read(REG_LATENCY + 7'(bank), value);
      // Longest in bits 15:8, shortest in bits 7:0 (255 before any lookup).
      $display("FIGURE lookup_cycles_bank%0d %0d", bank, value[15:8]);
      $display("FIGURE lookup_shortest_bank%0d %0d", bank, value[7:0]);
    end
  endtask

  task automatic read_drops(output int drops [4]);
    logic [15:0] value;
    for (int p = 0; p < 4; p++) begin
      spi_read(REG_DROPS + 7'(p), value);
      drops[p] = int'(value);
    end
  endtask

  // Drops are counted in packets, so each port's dropped bytes are taken at
  // the mean length of the packets it was offered.
  task automatic print_line_rate(input int drops_before [4]);
    int  drops_after [4];
    real offered;
    real accepted;

    accounting = 1'b0;
    read_drops(drops_after);
    offered  = 0.0;
    accepted = 0.0;
    for (int p = 0; p < 4; p++) begin
      offered  += real'(offered_bytes[p]);
      accepted += real'(offered_bytes[p]);
      if (offered_packets[p] != 0) begin
        accepted -= real'(drops_after[p] - drops_before[p]) * real'(offered_bytes[p]) / real'(offered_packets[p]);
      end
    end
    if (offered == 0.0) begin
      fail("line rate asked for with no bytes offered");
    end
    $display("FIGURE line_rate_pct %0d", longint'($floor(accepted * 100.0 / offered)));
  endtask

  // CONTROL
  initial begin
    logic [31:0] command;
    logic [15:0] value;
    logic [15:0] mask;
    int          pc;
    int          drops_start [4];
    int          drops_now [4];
    int          drops_total;
    int          points_marked;

    rst_n        = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    spi_sclk     = 1'b0;
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    out_ready    = 1'b1;
    ready_seed   = READY_SEED;
    receiver_on  = 1'b0;
    reset_active = 1'b0;
    link_resets  = 0;
    accounting   = 1'b0;
    idle_cycles  = 0;
    watchdog_limit = WATCHDOG_CYCLES;
    for (int p = 0; p < 4; p++) begin
      offered_bytes[p]   = 0;
      offered_packets[p] = 0;
      packets_queued[p]  = 0;
      drops_start[p]     = 0;
    end

    $timeformat(-9, 1, " ns", 0);
    trace = $test$plusargs("trace");

    // Case files
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (case_name == "") begin
      fail("neither +test=NAME nor +case=NAME given");
    end
    for (int i = 0; i < STIM_WORDS; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expected[i] = '1;
      matched[i]  = 1'b0;
    end
    $readmemh({"tests/cases/", case_name, ".stim"}, stim);
    $readmemh({"tests/cases/", case_name, ".expect"}, expected);
    if (stim[0][31:28] == 4'h0) begin
      fail($sformatf("no commands in tests/cases/%s.stim", case_name));
    end
    expected_count = 0;
    while (expected_count < EXPECT_WORDS && expected[expected_count] !== '1) begin
      expected_count++;
    end
    expected_position = 0;
    points_received   = 0;
    points_awaited    = 0;
    points_marked     = 0;
    $display("run %s: case %s, %0d points expected, core_clk %.3f ns", test_name, case_name,
             expected_count, core_period);

    // Power-on reset
    #1;
    rst_n = 1'b0;
    fe_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    fe_cycles(SETTLE_CYCLES);
    receiver_on = 1'b1;

    // Command list
    pc = 0;
    forever begin
      command = stim[pc];
      pc++;
      idle_cycles = 0;
      watchdog_limit = WATCHDOG_CYCLES;
      if (trace) begin
        $display("%t word %0d command 0x%08h, %0d points received", $realtime, pc - 1, command, points_received);
      end

      case (command[31:28])
        OP_SEND: begin
          queue_packet(command, pc);
        end

        OP_WAIT: begin
          watchdog_limit = int'(command[27:0]) + WATCHDOG_CYCLES;
          fe_cycles(int'(command[27:0]));
        end

        OP_DRAIN: begin
          while (ports_busy()) begin
            fe_cycles(1);
          end
          fe_cycles(1);
        end

        OP_SPI_WR: begin
          spi_write(command[22:16], command[15:0]);
        end

        OP_SPI_RD: begin
          mask = stim[pc][15:0];
          pc++;
          spi_read(command[22:16], value);
          if (((value ^ command[15:0]) & mask) != '0) begin
            fail($sformatf("SPI read of register 0x%02h gave 0x%04h, expected 0x%04h under mask 0x%04h",
                           command[22:16], value, command[15:0], mask));
          end
        end

        OP_READY: begin
          set_ready(command[0]);
        end

        OP_RESET: begin
          case (command[27:24])
            4'd0: chip_reset(int'(command[15:0]));
            4'd1: soft_reset(CONTROL_CORE_RESET, int'(command[15:0]));
            4'd2: soft_reset(CONTROL_FE_RESET, int'(command[15:0]));
            4'd3: spi_frame(CUT_FRAME, int'(command[15:0]), value);
            default: fail($sformatf("RESET of unknown kind %0d", command[27:24]));
          endcase
        end

        OP_POINTS: begin
          points_awaited += int'(command[15:0]);
          while (points_received < points_awaited) begin
            fe_cycles(1);
          end
        end

        OP_QUIET: begin
          watchdog_limit = int'(command[15:0]) + WATCHDOG_CYCLES;
          quiet_cycles = 0;
          while (quiet_cycles < int'(command[15:0])) begin
            fe_cycles(1);
          end
        end

        OP_FIGURE: begin
          case (command[3:0])
            4'd0: print_latency();
            4'd1: print_line_rate(drops_start);
            4'd2: begin
              read_drops(drops_start);
              for (int p = 0; p < 4; p++) begin
                offered_bytes[p]   = 0;
                offered_packets[p] = 0;
              end
              accounting = 1'b1;
            end
            default: fail($sformatf("FIGURE of unknown kind %0d", command[3:0]));
          endcase
        end

        OP_SPI_RAW: begin
          spi_frame(CUT_FRAME, int'(command[15:0]), value);
        end

        OP_COUNT: begin
          if (!command[27]) begin
            points_marked = points_received;
          end else begin
            read_drops(drops_now);
            drops_total = drops_now[0] + drops_now[1] + drops_now[2] + drops_now[3];
            if (points_received - points_marked + drops_total != int'(command[15:0])) begin
              fail($sformatf("%0d points and %0d drops since the mark, %0d packets sent",
                             points_received - points_marked, drops_total, command[15:0]));
            end
            if (command[26] && drops_total == 0) begin
              fail("no packet dropped under overload");
            end
          end
        end

        OP_END: begin
          while (expected_position < expected_count && optional_line(expected_position)) begin
            expected_position++;
          end
          if (expected_position < expected_count) begin
            fail($sformatf("%0d of %0d points received, next missing is %s", points_received,
                           expected_count, describe(expected[expected_position][47:0])));
          end
          $display("%0d points received and checked", points_received);
          $display("BENCH PASS");
          $finish;
        end

        default: begin
          fail($sformatf("unknown command 0x%08h at word %0d", command, pc - 1));
        end
      endcase
    end
  end

endmodule
