// Point FIFO into fe_clk and the DDR byte link with its forwarded clock.
module output_link (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        point_valid,
  output logic        point_ready,
  input  logic [47:0] point_data,
  output logic        point_out_evt,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        out_clk
);

  // Seven cells put data changes about 2.6 ns after out_clk at typical,
  // the centre of the window that both corners leave for the line.
  localparam int DELAY_STAGES = 7;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  // FIFO OPEN STATE, CORE SIDE
  // The core opens only after it has seen the front end closed, which is
  // when the read pointer is back at zero. The synchronizer resets to open
  // so that a short core reset cannot skip that step.
  logic core_open;
  logic linked;
  logic fe_open;
  logic fe_open_core;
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

  assign clear = linked && !fe_open_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
      linked    <= 1'b0;
    end else if (clear) begin
      core_open <= 1'b0;
      linked    <= 1'b0;
    end else if (!core_open && !fe_open_core) begin
      core_open <= 1'b1;
    end else if (core_open && !linked && fe_open_core) begin
      linked <= 1'b1;
    end
  end

  // WRITE SIDE
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] read_gray_core;
  logic [2:0] read_gray_seen;     // one edge behind the synchronizer
  logic       accept;
  logic       full_next;

  synchronizer #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_core)
  );

  // A front-end reset clears read_gray and fe_open together. The pointer takes
  // one edge more than the flag, so a synchronizer that takes the change an
  // edge early still cannot show a reset pointer while the side reads open.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_core;
    end
  end

  assign accept             = point_valid && point_ready;
  assign write_pointer_next = write_pointer + 3'(accept);
  assign full_next          = (to_gray(write_pointer_next) == {~read_gray_seen[2:1], read_gray_seen[0]});

  // Both pointers cross through synchronizers and must move by one bit
  write_pointer_one_bit : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || clear)
    !$past(clear) |-> $onehot0(write_gray ^ $past(write_gray))
  );

  read_pointer_one_bit : assert property (
    @(posedge fe_clk) disable iff (!fe_rst_n || !fe_open)
    $past(fe_open) |-> $onehot0(read_gray ^ $past(read_gray))
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      point_ready   <= 1'b0;
      point_out_evt <= 1'b0;
    end else begin
      if (clear) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= to_gray(write_pointer_next);
      end
      point_ready   <= linked && fe_open_core && !full_next;
      point_out_evt <= accept;
    end
  end

  // STORAGE
  logic [47:0] entry_data [4];

  for (genvar entry = 0; entry < 4; entry++) begin : storage_entry
    logic        entry_clock;
    logic [47:0] point;

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (accept && (write_pointer[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      point <= point_data;
    end

    assign entry_data[entry] = point;
  end

  // FIFO OPEN STATE, FRONT-END SIDE
  synchronizer u_core_open_sync (
    .clk      (fe_clk),
    .rst_n    (fe_rst_n),
    .async_in (core_open),
    .sync_out (fe_open)
  );

  // READ SIDE
  logic [2:0] read_pointer;
  logic [2:0] write_gray_fe;
  logic [2:0] write_gray_seen;    // one edge behind the synchronizer
  logic       ready_sample;       // out_ready, timed against out_clk
  logic       point_waiting;

  synchronizer #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (fe_clk),
    .rst_n    (fe_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_fe)
  );

  // A core reset clears write_gray and core_open together. The pointer takes
  // one edge more than the flag, so a synchronizer that takes the change an
  // edge early still cannot show a reset pointer while the side reads open.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_fe;
    end
  end

  assign point_waiting = fe_open && (write_gray_seen != read_gray);

  // SERIALIZER
  // The next point is taken from the FIFO into the shift register ahead of
  // its first pair, so that out_ready's sample at one edge decides alone
  // whether the point begins at the next. The top two bytes of the shift
  // register are the pair for the next cycle.
  logic [47:0] shift;
  logic        staged;            // shift holds a whole point that has not begun
  logic        frame;             // a point is on the link and its next pair is on top
  logic [1:0]  pairs_left;        // pairs of the point still to follow the one on top
  logic        begin_point;
  logic        sending;
  logic        last_pair;
  logic        load_point;

  assign begin_point = staged && ready_sample && fe_open;
  assign sending     = frame || begin_point;
  assign last_pair   = frame && (pairs_left == 2'd0);
  assign load_point  = point_waiting && (last_pair || (!frame && !staged));

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      ready_sample <= 1'b0;
      read_pointer <= '0;
      read_gray    <= '0;
      shift        <= '0;
      staged       <= 1'b0;
      frame        <= 1'b0;
      pairs_left   <= '0;
    end else begin
      ready_sample <= out_ready;

      if (!fe_open) begin
        read_pointer <= '0;
        read_gray    <= '0;
      end else if (load_point) begin
        read_pointer <= read_pointer + 3'd1;
        read_gray    <= to_gray(read_pointer + 3'd1);
      end

      // A point that has not begun belongs to the FIFO and goes with it
      if (!fe_open) begin
        staged <= 1'b0;
      end else if (load_point) begin
        staged <= 1'b1;
      end else if (begin_point) begin
        staged <= 1'b0;
      end

      // The entry is read from core-clock flops without a synchronizer. It is
      // written at the core edge that advances the write pointer, and read
      // only once that pointer has passed its synchronizer.
      if (load_point) begin
        shift <= entry_data[read_pointer[1:0]];
      end else if (sending) begin
        shift <= {shift[31:0], 16'd0};
      end

      if (begin_point) begin
        frame      <= 1'b1;
        pairs_left <= 2'd1;
      end else if (last_pair) begin
        frame <= 1'b0;
      end else if (frame) begin
        pairs_left <= pairs_left - 2'd1;
      end
    end
  end

  // DDR OUTPUT
  // Each lane is a rising-edge and a falling-edge flop whose exclusive OR
  // drives the pin, so only one input of the gate moves at each edge and the
  // output cannot glitch. Lane 9 carries out_clk through the same structure,
  // which keeps its delay equal to the data lanes' ahead of the delay lines.
  logic [9:0] first_half;         // {clock, frame, data} while out_clk is high
  logic [9:0] second_half;
  logic [9:0] rise_stage;
  logic [9:0] fall_stage;
  logic [9:0] lane;

  assign first_half = {1'b1, sending, shift[47:40] & {8{sending}}};

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      second_half <= '0;
      rise_stage  <= '0;
    end else begin
      second_half <= {1'b0, sending, shift[39:32] & {8{sending}}};
      rise_stage  <= first_half ^ fall_stage;
    end
  end

  always_ff @(negedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fall_stage <= '0;
    end else begin
      fall_stage <= second_half ^ rise_stage;
    end
  end

  assign lane = rise_stage ^ fall_stage;

  // DELAY LINES
  logic [8:0] delayed;            // {frame, data}

  for (genvar lane_index = 0; lane_index < 9; lane_index++) begin : data_delay
    delay_line #(
      .STAGES (DELAY_STAGES)
    ) u_delay (
      .in  (lane[lane_index]),
      .out (delayed[lane_index])
    );
  end

  assign out_data  = delayed[7:0];
  assign out_frame = delayed[8];
  assign out_clk   = lane[9];

endmodule
