// Front-end port with framing, whole-packet admission and a store-and-forward FIFO.
module ingress_port #(
  parameter int DEPTH = 64
) (
  input  logic       fe_clk,
  input  logic       fe_rst_n,
  input  logic [7:0] fe_data,
  input  logic       fe_valid,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_chip_rst_n,   // event path, counts drops during a core reset
  input  logic       scan_en,
  output logic       packet_available,
  output logic [7:0] read_data,
  input  logic       read_pop,
  input  logic       packet_done,
  output logic       drop_evt,
  output logic       framing_evt
);

  // Byte positions run over 2 * DEPTH values centred on a power of two, so
  // that their Gray codes change by one bit at the wrap for any even DEPTH.
  localparam int ADDRESS_WIDTH  = $clog2(DEPTH);
  localparam int POSITION_WIDTH = ADDRESS_WIDTH + 1;
  localparam int POSITION_FIRST = 2 ** ADDRESS_WIDTH - DEPTH;
  localparam int POSITION_LAST  = POSITION_FIRST + 2 * DEPTH - 1;

  typedef logic [ADDRESS_WIDTH-1:0]  address_t;
  typedef logic [POSITION_WIDTH-1:0] position_t;

  localparam position_t FIRST_POSITION = position_t'(POSITION_FIRST);

  function automatic position_t to_gray(input position_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic position_t from_gray(input position_t gray);
    position_t value;
    value[POSITION_WIDTH-1] = gray[POSITION_WIDTH-1];
    for (int i = POSITION_WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic position_t next_position(input position_t position);
    return (position == position_t'(POSITION_LAST)) ? FIRST_POSITION : position + 1'b1;
  endfunction

  function automatic address_t next_address(input address_t address);
    return (address == address_t'(DEPTH - 1)) ? '0 : address + 1'b1;
  endfunction

  // PORT REGISTERS
  logic [7:0] port_data;
  logic       port_valid;
  logic [7:0] held_data;      // previous byte, written one cycle late

  // The port registers sample through reset, so a gap in the last cycle of
  // reset is a real one and arms the port for the next header.
  always_ff @(posedge fe_clk) begin
    port_data  <= fe_data;
    port_valid <= fe_valid;
    held_data  <= port_data;
  end

  // FIFO OPEN STATE, FRONT-END SIDE
  logic core_open;
  logic fe_open;

  synchronizer u_core_open_sync (
    .clk      (fe_clk),
    .rst_n    (fe_rst_n),
    .async_in (core_open),
    .sync_out (fe_open)
  );

  // READ POSITION FROM THE CORE
  position_t read_position_gray;
  position_t read_position_gray_fe;
  position_t read_position_seen;    // one edge behind the synchronizer
  position_t read_position_fe;

  synchronizer #(
    .WIDTH       (POSITION_WIDTH),
    .RESET_VALUE (to_gray(FIRST_POSITION))
  ) u_read_position_sync (
    .clk      (fe_clk),
    .rst_n    (fe_rst_n),
    .async_in (read_position_gray),
    .sync_out (read_position_gray_fe)
  );

  // A core reset clears the read position and core_open together. The
  // position takes one edge more than the flag, so a synchronizer that takes
  // the change an edge early still cannot show it while the side reads open.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      read_position_seen <= to_gray(FIRST_POSITION);
    end else begin
      read_position_seen <= read_position_gray_fe;
    end
  end

  assign read_position_fe = from_gray(read_position_seen);

  // ADMISSION
  position_t               committed_position;
  logic [POSITION_WIDTH:0] fill_raw;
  logic [POSITION_WIDTH:0] fill;
  logic [POSITION_WIDTH:0] packet_bytes;
  logic                    room;

  assign fill_raw     = {1'b0, committed_position} - {1'b0, read_position_fe};
  assign fill         = fill_raw[POSITION_WIDTH] ? fill_raw + (POSITION_WIDTH + 1)'(2 * DEPTH) : fill_raw;
  assign packet_bytes = (POSITION_WIDTH + 1)'(port_data[3:0]) + (POSITION_WIDTH + 1)'(5);
  assign room         = (fill + packet_bytes) <= (POSITION_WIDTH + 1)'(DEPTH);

  // FRAMING
  typedef enum logic [1:0] {
    WAIT_GAP,
    IDLE,
    HEADER,
    BODY
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t frame_state_next;
  logic [4:0]   bytes_left;         // bytes due, counting the one in the port register
  logic         last_byte_passed;
  logic         write_enable;
  logic         publish;
  logic         rewind;
  logic         drop;
  logic         framing_error;

  assign last_byte_passed = (bytes_left == 5'd0);

  always_comb begin
    frame_state_next = frame_state;
    write_enable     = 1'b0;
    publish          = 1'b0;
    rewind           = 1'b0;
    drop             = 1'b0;
    framing_error    = 1'b0;

    case (frame_state)
      WAIT_GAP: begin
        if (!port_valid) begin
          frame_state_next = IDLE;
        end
      end

      IDLE: begin
        if (port_valid && !fe_open) begin
          drop             = 1'b1;
          frame_state_next = WAIT_GAP;
        end else if (port_valid) begin
          frame_state_next = HEADER;
        end
      end

      // The sample count arrives with the second byte
      HEADER: begin
        if (!port_valid) begin
          framing_error    = 1'b1;
          frame_state_next = IDLE;
        end else if (!fe_open || !room) begin
          drop             = 1'b1;
          frame_state_next = WAIT_GAP;
        end else begin
          write_enable     = 1'b1;
          frame_state_next = BODY;
        end
      end

      // Valid must stay high up to the last byte and fall right after it.
      // A packet cut short ends in a gap, so the port is armed at once.
      BODY: begin
        if (port_valid == last_byte_passed || !fe_open) begin
          drop             = !fe_open;
          framing_error    = fe_open;
          rewind           = 1'b1;
          frame_state_next = WAIT_GAP;
          if (!port_valid) begin
            frame_state_next = IDLE;
          end
        end else begin
          write_enable = 1'b1;
          if (last_byte_passed) begin
            publish          = 1'b1;
            frame_state_next = IDLE;
          end
        end
      end

      default: begin
        frame_state_next = WAIT_GAP;
      end
    endcase
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      frame_state <= WAIT_GAP;
      bytes_left  <= '0;
    end else begin
      frame_state <= frame_state_next;
      if (frame_state == HEADER) begin
        bytes_left <= 5'(port_data[3:0]) + 5'd3;
      end else if (frame_state == BODY && port_valid && !last_byte_passed) begin
        bytes_left <= bytes_left - 5'd1;
      end
    end
  end

  // WRITE POINTERS
  address_t                  write_address;
  address_t                  start_address;      // first byte of the packet being written
  position_t                 write_position;
  logic [POSITION_WIDTH-1:0] packet_count;
  logic [POSITION_WIDTH-1:0] packet_count_gray;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_address      <= '0;
      start_address      <= '0;
      write_position     <= FIRST_POSITION;
      committed_position <= FIRST_POSITION;
      packet_count       <= '0;
      packet_count_gray  <= '0;
    end else if (!fe_open) begin
      write_address      <= '0;
      start_address      <= '0;
      write_position     <= FIRST_POSITION;
      committed_position <= FIRST_POSITION;
      packet_count       <= '0;
      packet_count_gray  <= '0;
    end else begin
      if (rewind) begin
        write_address  <= start_address;
        write_position <= committed_position;
      end else if (write_enable) begin
        write_address  <= next_address(write_address);
        write_position <= next_position(write_position);
      end

      if (publish) begin
        start_address      <= next_address(write_address);
        committed_position <= next_position(write_position);
        packet_count       <= packet_count + 1'b1;
        packet_count_gray  <= to_gray(packet_count + 1'b1);
      end
    end
  end

  // The packet count crosses to the core through a synchronizer, so while the
  // FIFO is open it must never change more than one bit in a cycle.
  packet_count_one_bit : assert property (
    @(posedge fe_clk) disable iff (!fe_rst_n || !fe_open)
    $past(fe_open) |-> $onehot0(packet_count_gray ^ $past(packet_count_gray))
  );

  // STORAGE
  // One clock gate per byte row costs less than a write-enable mux on every flop.
  logic [7:0] row_data [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : storage_row
    logic       row_clock;
    logic [7:0] entry;

    clock_gate u_clock_gate (
      .clk         (fe_clk),
      .enable      (write_enable && (write_address == address_t'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      entry <= held_data;
    end

    assign row_data[row] = entry;
  end

  // EVENT TOGGLES
  logic fe_running;             // low while the front end is in reset
  logic drop_toggle;
  logic framing_toggle;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_running     <= 1'b0;
      drop_toggle    <= 1'b0;
      framing_toggle <= 1'b0;
    end else begin
      fe_running <= 1'b1;
      if (drop) begin
        drop_toggle <= !drop_toggle;
      end
      if (framing_error) begin
        framing_toggle <= !framing_toggle;
      end
    end
  end

  // FIFO OPEN STATE, CORE SIDE
  // The core opens only after it has seen the front end closed, which is
  // when the front end's pointers are back at zero. The synchronizer resets
  // to open so that a short core reset cannot skip that step.
  logic fe_open_core;
  logic linked;                 // both sides open
  logic draining;               // front end lost, finishing the packet under way
  logic packet_active;          // parser has taken bytes of a packet it has not finished
  logic clear;

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fe_open_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (fe_open),
    .sync_out (fe_open_core)
  );

  assign clear = draining && !packet_active;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
      linked    <= 1'b0;
      draining  <= 1'b0;
    end else if (linked && !fe_open_core) begin
      core_open <= 1'b0;
      linked    <= 1'b0;
      draining  <= 1'b1;
    end else if (clear) begin
      draining <= 1'b0;
    end else if (!core_open && !draining && !fe_open_core) begin
      core_open <= 1'b1;
    end else if (core_open && !linked && fe_open_core) begin
      linked <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_active <= 1'b0;
    end else begin
      packet_active <= (packet_active || read_pop) && !packet_done;
    end
  end

  // PACKET COUNT FROM THE FRONT END
  logic [POSITION_WIDTH-1:0] packet_count_gray_core;
  logic [POSITION_WIDTH-1:0] packet_count_seen;    // one edge behind the synchronizer
  logic [POSITION_WIDTH-1:0] published_count;
  logic [POSITION_WIDTH-1:0] consumed_count;
  logic [POSITION_WIDTH-1:0] consumed_count_next;

  synchronizer #(
    .WIDTH (POSITION_WIDTH)
  ) u_packet_count_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (packet_count_gray),
    .sync_out (packet_count_gray_core)
  );

  // A front-end reset clears the packet count and fe_open together. The count
  // takes one edge more than the flag, so a synchronizer that takes the change
  // an edge early still cannot show it while the side reads open.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_count_seen <= '0;
    end else begin
      packet_count_seen <= packet_count_gray_core;
    end
  end

  assign published_count     = from_gray(packet_count_seen);
  assign consumed_count_next = consumed_count + (POSITION_WIDTH)'(packet_done);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      consumed_count   <= '0;
      packet_available <= 1'b0;
    end else begin
      consumed_count   <= clear ? '0 : consumed_count_next;
      packet_available <= linked && fe_open_core && (published_count != consumed_count_next);
    end
  end

  // READ POINTERS
  address_t  read_address;
  address_t  following_address;
  position_t read_position;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_address       <= '0;
      following_address  <= address_t'(1);
      read_position      <= FIRST_POSITION;
      read_position_gray <= to_gray(FIRST_POSITION);
    end else if (clear) begin
      read_address       <= '0;
      following_address  <= address_t'(1);
      read_position      <= FIRST_POSITION;
      read_position_gray <= to_gray(FIRST_POSITION);
    end else if (read_pop) begin
      read_address       <= following_address;
      following_address  <= next_address(following_address);
      read_position      <= next_position(read_position);
      read_position_gray <= to_gray(next_position(read_position));
    end
  end

  read_position_one_bit : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || clear)
    !$past(clear) |-> $onehot0(read_position_gray ^ $past(read_position_gray))
  );

  // READ DATA
  // The byte mux has a register stage of its own. It reads the storage flops
  // without a synchronizer, which is safe because every byte of a packet is
  // written no later than the count that publishes it.
  // The pop comes back from the parser beside the crossbar, so it only picks
  // between two bytes muxed ahead of it. The byte at the read address and the
  // one after it always sit in rows of opposite parity, since DEPTH is even,
  // so each half of the rows needs one mux.
  address_t   even_address;
  address_t   odd_address;
  logic [7:0] even_byte;
  logic [7:0] odd_byte;

  assign even_address = read_address[0] ? following_address : read_address;
  assign odd_address  = read_address[0] ? read_address : following_address;
  assign even_byte    = row_data[{even_address[ADDRESS_WIDTH-1:1], 1'b0}];
  assign odd_byte     = row_data[{odd_address[ADDRESS_WIDTH-1:1], 1'b1}];

  always_ff @(posedge core_clk) begin
    read_data <= (read_pop ^ read_address[0]) ? odd_byte : even_byte;
  end

  // EVENTS TO THE CORE
  // A front-end reset clears the toggles, so a change only counts while the
  // front end is seen out of reset. The toggles take one cycle more than the
  // alive flag to cover a one-cycle skew between the two synchronizers, and
  // the armed chain hides their settling after a chip reset. The path runs on
  // the chip reset alone, so that drops while the core datapath is held in
  // reset are still counted.
  logic       fe_alive;
  logic [3:0] armed;
  logic [1:0] event_level;
  logic [1:0] event_delayed;
  logic [1:0] event_previous;
  logic [1:0] event_pulse;

  synchronizer u_fe_alive_sync (
    .clk      (core_clk),
    .rst_n    (core_chip_rst_n),
    .async_in (fe_running),
    .sync_out (fe_alive)
  );

  synchronizer #(
    .WIDTH (2)
  ) u_event_sync (
    .clk      (core_clk),
    .rst_n    (core_chip_rst_n),
    .async_in ({framing_toggle, drop_toggle}),
    .sync_out (event_level)
  );

  assign event_pulse = (event_delayed ^ event_previous) & {2{fe_alive && armed[3]}};

  always_ff @(posedge core_clk or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      armed          <= '0;
      event_delayed  <= '0;
      event_previous <= '0;
      drop_evt       <= 1'b0;
      framing_evt    <= 1'b0;
    end else begin
      armed          <= {armed[2:0], 1'b1};
      event_delayed  <= event_level;
      event_previous <= event_delayed;
      drop_evt       <= event_pulse[0];
      framing_evt    <= event_pulse[1];
    end
  end

endmodule
