// Time-bucketed reorder store that releases points in centroid order.
module point_store (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] chip_time,
  input  logic [2:0]  bucket_shift,
  input  logic [15:0] release_delay,
  input  logic        flush,
  input  logic        point_valid,
  output logic        point_ready,
  input  logic [47:0] point_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        late_evt,
  output logic        idle
);

  typedef enum logic [2:0] {
    INPUT_EMPTY,
    INPUT_SELECT,
    INPUT_EVALUATE,
    INPUT_ACT,
    INPUT_WAIT
  } input_state_t;

  typedef enum logic [1:0] {
    ACTION_BYPASS,
    ACTION_WRITE,
    ACTION_SPILL,
    ACTION_STALL
  } action_t;

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_READ,
    RELEASE_EMIT,
    RELEASE_COMPACT
  } release_state_t;

  // Intervals are kept as tick >> bucket_shift, so only their low 16 - bucket_shift
  // bits count and every sum is masked to that width. The store works from
  // its own copy of the shift, which follows BUCKET_SHIFT one step a cycle so
  // that the pointer can be converted by halving or doubling. BUCKET_SHIFT
  // may change only while no point is stored.
  logic [2:0]  shift_target;
  logic [2:0]  interval_shift;
  logic        shift_change;
  logic        shift_up;
  logic [15:0] interval_mask;
  logic [15:0] tick_mask;            // tick bits above the interval

  assign shift_change  = (interval_shift != shift_target);
  assign shift_up      = (interval_shift < shift_target);
  assign interval_mask = 16'hffff >> interval_shift;
  assign tick_mask     = 16'hffff << interval_shift;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_target   <= '0;
      interval_shift <= '0;
    end else begin
      shift_target <= bucket_shift;
      if (shift_change) begin
        interval_shift <= shift_up ? interval_shift + 3'd1 : interval_shift - 3'd1;
      end
    end
  end

  // STATE SHARED BY BOTH SIDES
  input_state_t      input_state;
  release_state_t    release_state;
  logic [15:0]       release_interval;   // next interval to leave
  logic [5:0]        bucket_count [16];  // places 0 to count - 1 hold points
  logic [11:0]       bucket_tag [16];    // interval[15:4] of the earliest release held
  logic [15:0]       bucket_occupied;
  logic              locked;
  logic              release_wants;      // pointer decision pending
  logic              flushing;
  logic              pointer_free;       // no point taken since reset

  // Release-side changes to the pointer and the buckets, and the start and
  // end of the phases that close a bucket to new points, wait while the input
  // side decides and acts, so that its decision is never made on stale state.
  assign locked = (input_state == INPUT_SELECT) || (input_state == INPUT_EVALUATE) || (input_state == INPUT_ACT);

  logic any_stored;

  assign any_stored = (bucket_occupied != 16'd0);

  // Ticks are compared in the frame of chip time, in which a tick up to 4,096
  // ahead of it is ahead and every other tick is behind. A tick x lies before
  // y in that frame when lead - x > lead - y, which three compares decide
  // without a subtraction.
  logic [15:0] lead_edge;            // first tick beyond the lead window
  logic [15:0] pointer_tick;

  assign lead_edge    = chip_time + 16'd4096;
  assign pointer_tick = release_interval << interval_shift;

  // SRAM PORTS
  logic        even_enable;
  logic        even_write;
  logic [7:0]  even_address;
  logic [47:0] even_read_data;
  logic        odd_enable;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [47:0] odd_read_data;
  logic [47:0] write_data;

  sram_256x48 u_store_even (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_address),
    .write_data (write_data),
    .write_mask ({48{1'b1}}),
    .read_data  (even_read_data)
  );

  sram_256x48 u_store_odd (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (write_data),
    .write_mask ({48{1'b1}}),
    .read_data  (odd_read_data)
  );

  // INPUT SIDE
  logic [47:0] held_point;
  logic [15:0] held_interval;
  logic        input_clk;
  logic        take_point;

  // A new point waits while the release side has a decision to make, because
  // under sustained input the lock would otherwise starve the release side.
  assign point_ready = (input_state == INPUT_EMPTY) && !release_wants && !shift_change;
  assign take_point  = point_valid && point_ready;

  clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (take_point),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_point    <= '0;
      held_interval <= '0;
    end else begin
      held_point    <= point_data;
      held_interval <= point_data[35:20] >> interval_shift;
    end
  end

  // Select the home bucket, then the next one when the point must spill.
  // Both reads share the bucket mux with the release, which uses it only while
  // the input side is unlocked.
  logic [15:0] point_tick;
  logic        spill_try;
  logic [3:0]  candidate_bucket;
  logic [3:0]  bucket_select;
  logic [5:0]  selected_count;
  logic [11:0] selected_tag;
  logic [3:0]  release_bucket;
  logic        release_active;
  logic        release_closed;       // bucket read into the index or compacted
  logic        selected_late;
  logic        candidate_before;     // candidate_interval lies before the pointer
  logic        candidate_first;      // candidate's release is the bucket's earliest
  logic [5:0]  candidate_count;
  logic [11:0] candidate_tag;
  logic        candidate_reading;
  logic [15:0] candidate_interval;   // release the point would belong to

  assign point_tick         = held_point[35:20] & tick_mask;
  assign candidate_bucket   = bucket_select;
  assign release_active     = (release_state != RELEASE_IDLE);
  assign release_closed     = (release_state == RELEASE_READ) || (release_state == RELEASE_COMPACT);
  assign selected_count     = bucket_count[bucket_select];
  assign selected_tag       = bucket_tag[bucket_select];
  assign candidate_interval = (held_interval + {15'd0, spill_try}) & interval_mask;
  assign candidate_before   = (candidate_interval < release_interval);

  // The late test is made on the home pass and kept for the spill pass, whose
  // compare with the pointer is shared with it. Releases in a bucket are
  // ordered from the pointer, which takes the same three compares.
  logic [15:0] selected_interval;    // earliest release held by the bucket

  assign selected_interval = {selected_tag, candidate_interval[3:0]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      selected_late     <= 1'b0;
      candidate_first   <= 1'b0;
      candidate_count   <= '0;
      candidate_tag     <= '0;
      candidate_reading <= 1'b0;
    end else if (input_state == INPUT_SELECT) begin
      if (!spill_try) begin
        selected_late <= (lead_edge < point_tick) ^ (lead_edge < pointer_tick) ^ candidate_before;
      end
      candidate_first   <= (selected_count == 6'd0) || ((candidate_interval[15:4] < selected_tag) ^ candidate_before ^
                           (selected_interval < release_interval));
      candidate_count   <= selected_count;
      candidate_tag     <= selected_tag;
      candidate_reading <= release_closed && (release_bucket == candidate_bucket);
    end
  end

  // Evaluate: a bucket takes any interval while it has room and is neither
  // read into the sort index nor compacted. Its tag keeps the release nearest
  // the pointer. A point whose home bucket is closed waits for the end of that
  // phase rather than spill, because it is not late.
  logic        candidate_open;
  logic        candidate_retry;
  action_t     action;
  logic [3:0]  action_bucket;
  logic [4:0]  action_slot;
  logic [11:0] action_tag;

  assign candidate_open   = !candidate_count[5] && !candidate_reading;
  assign candidate_retry  = !selected_late && !candidate_open && !candidate_reading && !spill_try;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      action        <= ACTION_STALL;
      action_bucket <= '0;
      action_slot   <= '0;
      action_tag    <= '0;
    end else if (input_state == INPUT_EVALUATE) begin
      action_bucket <= candidate_interval[3:0];
      action_slot   <= candidate_count[4:0];
      action_tag    <= candidate_first ? candidate_interval[15:4] : candidate_tag;
      if (selected_late) begin
        action <= ACTION_BYPASS;
      end else if (candidate_open) begin
        action <= spill_try ? ACTION_SPILL : ACTION_WRITE;
      end else begin
        action <= ACTION_STALL;
      end
    end
  end

  // Act once the SRAM or the output register is free
  logic release_read_even;
  logic release_read_odd;
  logic compact_write;
  logic output_busy;
  logic bypass_request;
  logic bypass_done;
  logic write_request;
  logic write_done;
  logic release_changed;             // pointer moved, or a bucket read or compacted, at the last edge
  logic readout_done;

  assign bypass_request = (input_state == INPUT_ACT) && (action == ACTION_BYPASS);
  assign bypass_done    = bypass_request && !output_busy;
  assign write_request  = (input_state == INPUT_ACT) && ((action == ACTION_WRITE) || (action == ACTION_SPILL));
  assign write_done     = write_request && !compact_write && !(action_bucket[0] ? release_read_odd : release_read_even);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_state <= INPUT_EMPTY;
      spill_try   <= 1'b0;
      late_evt    <= 1'b0;
    end else begin
      late_evt <= bypass_done || (write_done && (action == ACTION_SPILL));
      case (input_state)
        INPUT_EMPTY: begin
          if (take_point) begin
            input_state <= INPUT_SELECT;
            spill_try   <= 1'b0;
          end
        end
        INPUT_SELECT: begin
          input_state <= INPUT_EVALUATE;
        end
        INPUT_EVALUATE: begin
          if (candidate_retry) begin
            input_state <= INPUT_SELECT;
            spill_try   <= 1'b1;
          end else begin
            input_state <= INPUT_ACT;
          end
        end
        INPUT_ACT: begin
          if (bypass_done || write_done) begin
            input_state <= INPUT_EMPTY;
          end else if (action == ACTION_STALL) begin
            input_state <= INPUT_WAIT;
          end
        end
        INPUT_WAIT: begin
          if (release_changed) begin
            input_state <= INPUT_SELECT;
            spill_try   <= 1'b0;
          end
        end
        default: begin
          input_state <= INPUT_EMPTY;
        end
      endcase
    end
  end

  // Bucket mux select, straight from a register. Outside a selection it
  // follows the pointer, which is still for three cycles before a release.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bucket_select <= '0;
    end else if (take_point) begin
      bucket_select <= 4'(point_data[35:20] >> interval_shift);
    end else if ((input_state == INPUT_EVALUATE) && candidate_retry) begin
      bucket_select <= held_interval[3:0] + 4'd1;
    end else if ((input_state == INPUT_WAIT) && release_changed) begin
      bucket_select <= held_interval[3:0];
    end else begin
      bucket_select <= release_interval[3:0];
    end
  end

  // RELEASE POINTER
  // The due test is three registers deep, so a decision waits until the
  // pointer has been still for three cycles and the hit vector has seen the
  // last bucket change. An interval is due from RELEASE_DELAY ticks after its
  // end until its end falls into the lead window, so an overdue interval stays
  // due however long the release was held back.
  logic [15:0] next_start;           // first tick after interval release_interval
  logic [15:0] next_gap;
  logic [15:0] window_gap;           // the same for interval release_interval + 16
  logic        next_due;
  logic        window_due;
  logic [15:0] target_interval;      // first interval that is not yet due
  logic [1:0]  pointer_age;
  logic        bucket_changed;
  logic [15:0] window_hit;
  logic        current_hit;          // hit of the pointer's own bucket
  logic        store_busy;           // some bucket holds points
  logic [11:0] window_tag_low;
  logic [11:0] window_tag_high;

  assign window_gap = next_gap - (16'd16 << interval_shift);

  // The target comes from the same gap as next_due, so that a due pointer
  // never finds it behind itself.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_start      <= '0;
      next_gap        <= '0;
      next_due        <= 1'b0;
      window_due      <= 1'b0;
      target_interval <= '0;
    end else begin
      next_start      <= (release_interval + 16'd1) << interval_shift;
      next_gap        <= chip_time - next_start;
      next_due        <= (next_gap >= release_delay) && (next_gap[15:12] != 4'hf);
      window_due      <= (window_gap >= release_delay) && (window_gap[15:12] != 4'hf);
      target_interval <= (next_gap - release_delay + next_start) >> interval_shift;
    end
  end

  // Window hit: bucket b holds the interval of the next sixteen that maps to it.
  // The pointer's own bucket is also compared on its own, so that a release
  // starts without a 16-way mux. Decisions wait until the pointer has been
  // still for three cycles, so the two agree.
  assign window_tag_low  = release_interval[15:4];
  assign window_tag_high = (release_interval[15:4] + 12'd1) & interval_mask[15:4];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_hit  <= '0;
      current_hit <= 1'b0;
      store_busy  <= 1'b0;
    end else begin
      store_busy  <= any_stored;
      current_hit <= bucket_occupied[release_interval[3:0]] && (bucket_tag[release_interval[3:0]] == window_tag_low);
      for (int b = 0; b < 16; b++) begin
        if (4'(b) >= release_interval[3:0]) begin
          window_hit[b] <= bucket_occupied[b] && (bucket_tag[b] == window_tag_low);
        end else begin
          window_hit[b] <= bucket_occupied[b] && (bucket_tag[b] == window_tag_high);
        end
      end
    end
  end

  // A new BUCKET_SHIFT renumbers the intervals. Each step of the shift moves
  // the pointer to the first new interval that starts at or after its old
  // start, so that no released tick is released again and the pointer is not
  // left ahead of chip time.
  logic [15:0] shifted_pointer;

  assign shifted_pointer = shift_up ? ((release_interval + 16'd1) >> 1) & (interval_mask >> 1) : release_interval << 1;

  // Pointer decisions
  // The pointer never moves back over an interval it has passed. Only from a
  // reset to the first point taken does an empty store load it from chip time
  // in either direction, so that the first load of chip time brings it along.
  logic        pointer_work;
  logic        decide;
  logic        start_release;
  logic        pointer_load;
  logic [15:0] pointer_next;

  assign decide = (release_state == RELEASE_IDLE) && (pointer_age == 2'd3) && !bucket_changed && !locked && !shift_change;

  always_comb begin
    if (store_busy) begin
      pointer_work = next_due || flushing;
    end else if (pointer_free) begin
      pointer_work = (target_interval != release_interval);
    end else begin
      pointer_work = next_due;
    end
  end

  assign release_wants = (release_state == RELEASE_IDLE) && (pointer_age == 2'd3) && pointer_work;

  always_comb begin
    start_release = 1'b0;
    pointer_load  = 1'b0;
    pointer_next  = (release_interval + 16'd1) & interval_mask;
    if (decide) begin
      if (!store_busy) begin
        if (pointer_free) begin
          pointer_load = (target_interval != release_interval);
          pointer_next = target_interval;
        end else if (next_due) begin
          pointer_load = 1'b1;
          pointer_next = target_interval;
        end
      end else if (next_due || flushing) begin
        pointer_load = 1'b1;
        if (current_hit) begin
          start_release = 1'b1;
        end else if ((window_hit == 16'd0) && (window_due || flushing)) begin
          pointer_next = (release_interval + 16'd16) & interval_mask;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_interval <= '0;
      pointer_age      <= '0;
    end else if (shift_change) begin
      release_interval <= shifted_pointer;
      pointer_age      <= '0;
    end else if (pointer_load) begin
      release_interval <= pointer_next;
      pointer_age      <= '0;
    end else if (pointer_age != 2'd3) begin
      pointer_age <= pointer_age + 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pointer_free <= 1'b1;
    end else if (take_point) begin
      pointer_free <= 1'b0;
    end
  end

  // RELEASE SEQUENCE
  // A released bucket is read once, place by place, and the points that belong
  // to the released interval go into the sort index, which orders them by
  // centroid. Those places are then read again in that order. Last, if any
  // point stays, the bucket is compacted: its places are read again and every
  // point of another release is written down to the next free place from 0.
  logic [5:0]  release_count;        // places to read
  logic [15:0] release_start;        // first tick of interval k - 1
  logic [5:0]  read_slot;
  logic [5:0]  emit_left;
  logic [5:0]  compact_slot;         // next place a kept point is written to
  logic        readout_issue;
  logic        emit_issue;
  logic        readout_sent;
  logic        readout_captured;
  logic [4:0]  readout_sent_slot;
  logic [4:0]  readout_captured_slot;
  logic        insert;
  logic        insert_shift;
  logic [11:0] insert_key;
  logic [4:0]  insert_slot;
  logic        keep_check;           // the point read stays, write it down
  logic        kept_any;             // some point stays in the bucket
  logic [11:0] kept_offset;          // earliest kept release, in steps of 16 intervals
  logic [11:0] kept_tag;
  logic        emit_sent;
  logic        emit_captured;
  logic        emit_busy;            // emit_sent or emit_captured
  logic        compact_done;
  logic        bucket_clear;
  logic        release_write;

  // The bucket, its start and count follow the pointer while no release
  // runs, so that the release decision does not drive their loads.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_bucket <= '0;
      release_start  <= '0;
    end else if (release_state == RELEASE_IDLE) begin
      release_bucket <= release_interval[3:0];
      release_start  <= (release_interval - 16'd1) << interval_shift;
    end
  end

  // Compaction reads wait for the write of the point before, which takes
  // the SRAM port in the cycle after its match.
  assign readout_issue = release_closed && (read_slot != release_count) && !readout_sent &&
                         ((release_state == RELEASE_READ) || (!readout_captured && !compact_write && kept_any));
  assign emit_issue    = (release_state == RELEASE_EMIT) && (emit_left != 6'd0) && !output_busy && !bypass_request;
  assign compact_write = (release_state == RELEASE_COMPACT) && keep_check;
  assign release_write = write_done && release_active && (action_bucket == release_bucket);

  assign release_read_even = (readout_issue || emit_issue) && !release_bucket[0];
  assign release_read_odd  = (readout_issue || emit_issue) && release_bucket[0];
  assign readout_done      = (release_state == RELEASE_READ) && (read_slot == release_count) && !readout_sent &&
                             !readout_captured && !insert && !insert_shift && !locked;
  assign compact_done      = (release_state == RELEASE_COMPACT) && ((read_slot == release_count) || !kept_any) &&
                             !readout_sent && !readout_captured && !keep_check && !locked;
  assign bucket_clear      = compact_done;

  // Readout pipeline: SRAM, capture, match and key, compare, shift. Reads go
  // out every other cycle, so that each compare sees the index left by the
  // last shift. A point belongs to the release when it lies in interval k, or
  // in k - 1 and spilled, which is one tick subtraction from the start of
  // k - 1 and a test of the interval step.
  logic [47:0]       even_capture;
  logic [47:0]       odd_capture;
  logic [47:0]       release_capture;
  logic [15:0]       capture_offset;     // ticks after the start of k - 1
  logic [15:0]       capture_step;       // intervals after k - 1
  logic              capture_match;
  logic [31:0]       index_valid;
  logic [31:0][11:0] index_key;
  logic [31:0][4:0]  index_slot;

  assign release_capture = release_bucket[0] ? odd_capture : even_capture;
  assign capture_offset  = release_capture[35:20] - release_start;
  assign capture_step    = capture_offset >> interval_shift;
  assign capture_match   = (capture_step[15:1] == 15'd0) && (capture_step[0] != release_capture[1]);

  // A kept point lies 16 m intervals after k, and its step is 16 m or
  // 16 m + 1, so the step's high bits order the kept releases. The tag adds
  // them to k at the end.
  logic [11:0] release_tag;

  assign release_tag = release_interval[15:4] - {11'd0, (release_interval[3:0] == 4'd0)};
  assign kept_tag    = (release_tag + kept_offset) & interval_mask[15:4];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_state         <= RELEASE_IDLE;
      release_count         <= '0;
      read_slot             <= '0;
      emit_left             <= '0;
      compact_slot          <= '0;
      readout_sent          <= 1'b0;
      readout_captured      <= 1'b0;
      readout_sent_slot     <= '0;
      readout_captured_slot <= '0;
      insert                <= 1'b0;
      insert_shift          <= 1'b0;
      insert_key            <= '0;
      insert_slot           <= '0;
      keep_check            <= 1'b0;
      kept_any              <= 1'b0;
      kept_offset           <= '0;
    end else begin
      readout_sent          <= readout_issue;
      readout_sent_slot     <= read_slot[4:0];
      readout_captured      <= readout_sent;
      readout_captured_slot <= readout_sent_slot;
      insert                <= readout_captured && capture_match && (release_state == RELEASE_READ);
      insert_shift          <= insert;
      keep_check            <= readout_captured && !capture_match;

      if (readout_captured) begin
        insert_key  <= {capture_offset[7:0], release_capture[19:16]};
        insert_slot <= readout_captured_slot;
      end

      if (readout_issue) begin
        read_slot <= read_slot + 6'd1;
      end

      // Points that stay, and the earliest of their releases
      if (readout_captured && !capture_match) begin
        kept_any <= 1'b1;
        if ((release_state == RELEASE_COMPACT) && (capture_step[15:4] < kept_offset)) begin
          kept_offset <= capture_step[15:4];
        end
      end else if (release_write) begin
        kept_any      <= 1'b1;
        release_count <= {1'b0, action_slot} + 6'd1;
      end

      if (compact_write) begin
        compact_slot <= compact_slot + 6'd1;
      end

      case (release_state)
        RELEASE_IDLE: begin
          release_count <= selected_count;
          if (start_release) begin
            release_state <= RELEASE_READ;
            read_slot     <= '0;
            emit_left     <= '0;
            kept_any      <= 1'b0;
          end
        end
        RELEASE_READ: begin
          if (insert) begin
            emit_left <= emit_left + 6'd1;
          end
          if (readout_done) begin
            release_state <= RELEASE_EMIT;
          end
        end
        RELEASE_EMIT: begin
          if ((emit_left == 6'd0) && !locked) begin
            release_state <= RELEASE_COMPACT;
            read_slot     <= '0;
            compact_slot  <= '0;
            kept_offset   <= '1;
          end else if (emit_issue) begin
            emit_left <= emit_left - 6'd1;
          end
        end
        RELEASE_COMPACT: begin
          if (compact_done) begin
            release_state <= RELEASE_IDLE;
          end
        end
        default: begin
          release_state <= RELEASE_IDLE;
        end
      endcase
    end
  end

  // SRAM read data is captured with no logic ahead, because clock to data
  // out leaves little of the period.
  logic even_read_pending;
  logic odd_read_pending;
  logic even_capture_clk;
  logic odd_capture_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      even_read_pending <= 1'b0;
      odd_read_pending  <= 1'b0;
    end else begin
      even_read_pending <= release_read_even;
      odd_read_pending  <= release_read_odd;
    end
  end

  clock_gate u_even_capture_gate (
    .clk         (core_clk),
    .enable      (even_read_pending),
    .test_enable (scan_en),
    .gated_clk   (even_capture_clk)
  );

  clock_gate u_odd_capture_gate (
    .clk         (core_clk),
    .enable      (odd_read_pending),
    .test_enable (scan_en),
    .gated_clk   (odd_capture_clk)
  );

  always_ff @(posedge even_capture_clk) begin
    even_capture <= even_read_data;
  end

  always_ff @(posedge odd_capture_clk) begin
    odd_capture <= odd_read_data;
  end

  // SRAM address and control, release first. A compaction write takes the
  // shared write data, so the input side waits for it on either SRAM.
  logic [4:0] release_slot;
  logic [7:0] release_address;
  logic [7:0] write_address;
  logic       release_even;
  logic       release_odd;

  assign release_slot    = compact_write ? compact_slot[4:0] : (release_closed ? read_slot[4:0] : index_slot[0]);
  assign release_address = {release_bucket[3:1], release_slot};
  assign write_address   = {action_bucket[3:1], action_slot};
  assign release_even    = release_read_even || (compact_write && !release_bucket[0]);
  assign release_odd     = release_read_odd || (compact_write && release_bucket[0]);

  assign write_data   = compact_write ? release_capture : {held_point[47:2], held_point[1] | (action == ACTION_SPILL), held_point[0]};
  assign even_enable  = release_even || (write_done && !action_bucket[0]);
  assign even_write   = !release_read_even;
  assign even_address = release_even ? release_address : write_address;
  assign odd_enable   = release_odd || (write_done && action_bucket[0]);
  assign odd_write    = !release_read_odd;
  assign odd_address  = release_odd ? release_address : write_address;

  // SORT INDEX
  // Keys are centroids less the start of interval k - 1, which covers both the
  // bucket's own points and those spilled into it, in at most 12 bits.
  logic [31:0] index_after;          // entry sorts after the incoming key
  logic [31:0] index_after_held;
  logic        index_clk;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      index_after[j] = !index_valid[j] || (index_key[j] > insert_key);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_after_held <= '0;
    end else if (insert) begin
      index_after_held <= index_after;
    end
  end

  clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      (insert_shift || emit_sent || start_release),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  // An insert moves every entry that sorts after the key up by one. The head
  // leaves one cycle after its read is issued, so that the wide shift is
  // driven from a flop.
  always_ff @(posedge index_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_valid <= '0;
    end else if (start_release) begin
      index_valid <= '0;
    end else if (emit_sent) begin
      index_valid <= {1'b0, index_valid[31:1]};
    end else if (insert_shift) begin
      index_valid[0] <= 1'b1;
      for (int j = 1; j < 32; j++) begin
        if (index_after_held[j - 1]) begin
          index_valid[j] <= index_valid[j - 1];
        end else if (index_after_held[j]) begin
          index_valid[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge index_clk) begin
    if (emit_sent) begin
      for (int j = 0; j < 31; j++) begin
        index_key[j]  <= index_key[j + 1];
        index_slot[j] <= index_slot[j + 1];
      end
    end else if (insert_shift) begin
      if (index_after_held[0]) begin
        index_key[0]  <= insert_key;
        index_slot[0] <= insert_slot;
      end
      for (int j = 1; j < 32; j++) begin
        if (index_after_held[j - 1]) begin
          index_key[j]  <= index_key[j - 1];
          index_slot[j] <= index_slot[j - 1];
        end else if (index_after_held[j]) begin
          index_key[j]  <= insert_key;
          index_slot[j] <= insert_slot;
        end
      end
    end
  end

  // BUCKET COUNTERS AND TAGS
  logic [15:0] bucket_clk;

  for (genvar b = 0; b < 16; b++) begin : g_bucket
    logic        bucket_write;
    logic        bucket_reset;
    logic [5:0]  count;
    logic [11:0] tag;

    assign bucket_write = write_done && (action_bucket == 4'(b));
    assign bucket_reset = bucket_clear && (release_bucket == 4'(b));

    clock_gate u_bucket_gate (
      .clk         (core_clk),
      .enable      (bucket_write || bucket_reset),
      .test_enable (scan_en),
      .gated_clk   (bucket_clk[b])
    );

    // A compaction ends only while the input side is idle, so the input
    // state alone tells a write from the end of a compaction.
    always_ff @(posedge bucket_clk[b] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
        tag   <= '0;
      end else if (input_state == INPUT_ACT) begin
        count <= {1'b0, action_slot} + 6'd1;
        tag   <= action_tag;
      end else begin
        count <= compact_slot;
        tag   <= kept_tag;
      end
    end

    assign bucket_count[b]    = count;
    assign bucket_tag[b]      = tag;
    assign bucket_occupied[b] = (count != 6'd0);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bucket_changed  <= 1'b0;
      release_changed <= 1'b0;
    end else begin
      bucket_changed  <= write_done || bucket_clear;
      release_changed <= pointer_load || bucket_clear || readout_done;
    end
  end

  // OUTPUT REGISTER
  // The output register may be claimed in the cycle that empties it.
  // emit_sent also drives the index shift, so the arbitration reads a flop of
  // its own that holds the same state.
  assign output_busy = (out_valid && !out_ready) || emit_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      emit_sent     <= 1'b0;
      emit_captured <= 1'b0;
      emit_busy     <= 1'b0;
      out_valid     <= 1'b0;
      out_data      <= '0;
    end else begin
      emit_sent     <= emit_issue;
      emit_busy     <= emit_issue || emit_sent;
      emit_captured <= emit_sent;
      if (emit_captured) begin
        out_valid <= 1'b1;
        out_data  <= release_capture;
      end else if (bypass_done) begin
        out_valid <= 1'b1;
        out_data  <= {held_point[47:2], 1'b1, held_point[0]};
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // FLUSH
  // Flush holds until the store has been idle for 1024 cycles, so that the
  // points of slots closed by the same flush in the banks are released too.
  logic [9:0] flush_quiet;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flushing    <= 1'b0;
      flush_quiet <= '0;
    end else if (flush) begin
      flushing    <= 1'b1;
      flush_quiet <= '0;
    end else if (flushing) begin
      if (!idle || point_valid) begin
        flush_quiet <= '0;
      end else if (flush_quiet == 10'd1023) begin
        flushing <= 1'b0;
      end else begin
        flush_quiet <= flush_quiet + 10'd1;
      end
    end
  end

  // IDLE
  assign idle = !any_stored && (release_state == RELEASE_IDLE) && (input_state == INPUT_EMPTY) && !out_valid && !emit_sent && !emit_captured;

endmodule
