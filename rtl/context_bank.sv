// Context bank holding the open waveforms of one quarter of the tile.
module context_bank #(
  parameter int BANK = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        header_valid,
  input  logic [11:0] header_pixel,
  input  logic [3:0]  header_count_m1,
  input  logic [15:0] header_time,
  input  logic [3:0]  header_stamp,
  input  logic        header_first,
  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  input  logic        sample_last,
  output logic        ready,
  input  logic [15:0] chip_time,
  input  logic [15:0] quiet_ticks,
  input  logic        flush,
  output logic        idle,
  output logic        close_valid,
  input  logic        close_ready,
  output logic [62:0] close_entry,
  output logic        evict_evt,
  output logic        latency_valid,
  output logic        latency_first,
  output logic [3:0]  latency_cycles,
  input  logic [3:0]  cycle_stamp,
  input  logic        pedestal_request,
  input  logic        pedestal_write,
  input  logic [9:0]  pedestal_index,
  input  logic [7:0]  pedestal_write_data,
  output logic        pedestal_ack,
  output logic [7:0]  pedestal_read_data
);

  localparam logic [1:0] MODE_ZERO  = 2'd0;
  localparam logic [1:0] MODE_LOAD  = 2'd1;
  localparam logic [1:0] MODE_CHAIN = 2'd2;

  localparam logic [1:0] PEDESTAL_IDLE  = 2'd0;
  localparam logic [1:0] PEDESTAL_READ  = 2'd1;
  localparam logic [1:0] PEDESTAL_SHOW  = 2'd2;
  localparam logic [1:0] PEDESTAL_DONE  = 2'd3;

  localparam logic [1:0] SWEEP_SCAN  = 2'd0;
  localparam logic [1:0] SWEEP_READ  = 2'd1;
  localparam logic [1:0] SWEEP_CHECK = 2'd2;
  localparam logic [1:0] SWEEP_CLOSE = 2'd3;

  // SHARED STATE

  logic [255:0] open_slots;
  logic [8:0]   open_count;        // 0 to 256

  logic         res_valid;
  logic         res_active;        // sums not yet final
  logic [7:0]   res_slot;
  logic [9:0]   res_index;
  logic [15:0]  res_start;
  logic [5:0]   res_count;
  logic [4:0]   res_offset;
  logic [1:0]   res_mode;
  logic [12:0]  base_charge;
  logic [16:0]  base_wsum;
  logic         pointer_pending;

  logic         acc_busy;
  logic         acc_finishing;
  logic         acc_pending;
  logic [7:0]   acc_slot;
  logic [9:0]   acc_index;
  logic [15:0]  acc_start;
  logic [5:0]   acc_count;
  logic [12:0]  acc_charge;
  logic [16:0]  acc_wsum;

  logic         set_pending;
  logic [7:0]   set_slot;
  logic [15:0]  set_group_bits;    // set_slot[7:4] one-hot while set_pending
  logic [15:0]  set_offset_bits;   // set_slot[3:0] one-hot while set_pending
  logic         clear_pending;
  logic [7:0]   clear_slot;
  logic         close_from_entry;
  logic         close_from_acc;
  logic [7:0]   last_slot;
  logic         recent_valid;
  logic [7:0]   recent_slot;
  logic         reserve_valid;
  logic [7:0]   reserve_slot;

  logic         res_opened;        // record opened a waveform last cycle

  logic         oldest_valid;
  logic         oldest_held;
  logic         oldest_known;      // a whole lap since the lead was lost
  logic [7:0]   oldest_slot;
  logic [15:0]  oldest_start;
  logic         oldest_busy;

  logic         evict_waiting;
  logic         evict_issued;
  logic         evict_captured;
  logic [7:0]   evict_slot;

  logic [1:0]   sweep_state;
  logic [7:0]   sweep_slot;
  logic         sweep_issue;
  logic         sweep_close;

  logic [1:0]   pedestal_state;
  logic         pedestal_issue;

  logic [2:0]   queue_free;

  // REQUEST REGISTER

  // Loaded at edge 1 from the crossbar mux and held for two cycles, the
  // second while the pixel table reads.
  logic        request_valid;
  logic        request_late;
  logic        request_clk;
  logic [9:0]  request_index;
  logic [3:0]  request_count_m1;
  logic [15:0] request_time;
  logic [3:0]  request_stamp;
  logic        request_first;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_late  <= 1'b0;
    end else begin
      request_valid <= header_valid | (request_valid & ~request_late);
      request_late  <= ~header_valid & request_valid & ~request_late;
    end
  end

  clock_gate u_gate_request (
    .clk         (core_clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index    <= header_pixel[11:2];
    request_count_m1 <= header_count_m1;
    request_time     <= header_time;
    request_stamp    <= header_stamp;
    request_first    <= header_first;
  end

  // PIXEL TABLE PORT

  logic        pixel_lookup;
  logic        pointer_write;
  logic        pixel_enable;
  logic        pixel_write;
  logic [7:0]  pixel_address;
  logic [63:0] pixel_write_data;
  logic [63:0] pixel_write_mask;
  logic [63:0] pixel_read_data;
  logic        pixel_read_issued;

  assign pixel_lookup  = request_valid & ~request_late;
  assign pointer_write = pointer_pending & ~pixel_lookup;
  assign pixel_enable  = pixel_lookup | pointer_write | pedestal_issue;
  assign pixel_write   = ~pixel_lookup & (pointer_write | pedestal_write);

  always_comb begin
    if (pixel_lookup) begin
      pixel_address = request_index[9:2];
    end else if (pointer_write) begin
      pixel_address = res_index[9:2];
    end else begin
      pixel_address = pedestal_index[9:2];
    end
  end

  // Every field carries the same pointer and pedestal byte, and the mask
  // picks one byte of one field.
  assign pixel_write_data = {4{pedestal_write_data, res_slot}};
  assign pixel_write_mask = pointer_write ? 64'hFF << {res_index[1:0], 4'd0} : 64'hFF00 << {pedestal_index[1:0], 4'd0};

  sram_256x64 u_pixel_table (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (pixel_enable),
    .write      (pixel_write),
    .address    (pixel_address),
    .write_data (pixel_write_data),
    .write_mask (pixel_write_mask),
    .read_data  (pixel_read_data)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_read_issued <= 1'b0;
    end else begin
      pixel_read_issued <= pixel_lookup | (pedestal_issue & ~pedestal_write);
    end
  end

  // PIXEL CAPTURE

  logic        pixel_capture_clk;
  logic [63:0] pixel_capture;

  clock_gate u_gate_pixel_capture (
    .clk         (core_clk),
    .enable      (pixel_read_issued),
    .test_enable (scan_en),
    .gated_clk   (pixel_capture_clk)
  );

  always_ff @(posedge pixel_capture_clk) begin
    pixel_capture <= pixel_read_data;
  end

  // LOOKUP STAGE

  // A pointer write still waiting in the resolved record is newer than what
  // the pixel table returns, so it is compared while the table reads.
  logic        forward_hit;
  logic        lookup_valid;
  logic        lookup_late;
  logic        lookup_clk;
  logic [9:0]  lookup_index;
  logic [3:0]  lookup_count_m1;
  logic [15:0] lookup_time;
  logic [3:0]  lookup_stamp;
  logic        lookup_first;
  logic        lookup_forward_hit;
  logic [7:0]  lookup_forward_slot;

  assign forward_hit = pointer_pending & (res_index == request_index);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
      lookup_late  <= 1'b0;
    end else begin
      lookup_valid <= (request_valid & request_late) | (lookup_valid & ~lookup_late);
      lookup_late  <= lookup_valid & ~lookup_late;
    end
  end

  clock_gate u_gate_lookup (
    .clk         (core_clk),
    .enable      (request_valid & request_late),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_index        <= request_index;
    lookup_count_m1     <= request_count_m1;
    lookup_time         <= request_time;
    lookup_stamp        <= request_stamp;
    lookup_first        <= request_first;
    lookup_forward_hit  <= forward_hit;
    lookup_forward_slot <= res_slot;
  end

  // FIELD SELECT

  logic [15:0] pixel_field;
  logic [7:0]  lookup_pointer;
  logic        pointer_clk;
  logic [7:0]  lookup_slot;

  assign pixel_field    = pixel_capture[{lookup_index[1:0], 4'd0} +: 16];
  assign lookup_pointer = lookup_forward_hit ? lookup_forward_slot : pixel_field[7:0];

  clock_gate u_gate_pointer (
    .clk         (core_clk),
    .enable      (lookup_valid & ~lookup_late),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    lookup_slot <= lookup_pointer;
  end

  // SLOT TABLE PORT

  // Lookups own the port in their read cycle. The write-back goes next
  // because the accumulator reuses its registers two cycles later.
  logic        slot_lookup;
  logic        slot_drain;
  logic        evict_issue;
  logic        slot_enable;
  logic [7:0]  slot_address;
  logic [63:0] slot_write_data;
  logic [63:0] slot_read_data;
  logic        slot_read_issued;

  assign slot_lookup = lookup_valid & ~lookup_late;
  assign slot_drain  = acc_pending & ~slot_lookup;
  assign evict_issue = evict_waiting & ~slot_lookup & ~acc_pending & ~lookup_late;
  assign slot_enable = slot_lookup | slot_drain | evict_issue | sweep_issue;

  always_comb begin
    if (slot_lookup) begin
      slot_address = lookup_pointer;
    end else if (slot_drain) begin
      slot_address = acc_slot;
    end else if (evict_issue) begin
      slot_address = evict_slot;
    end else begin
      slot_address = sweep_slot;
    end
  end

  assign slot_write_data = {acc_index, acc_start, acc_charge, acc_wsum, acc_count, 2'b00};

  sram_256x64 u_slot_table (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (slot_enable),
    .write      (slot_drain),
    .address    (slot_address),
    .write_data (slot_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (slot_read_data)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_read_issued <= 1'b0;
    end else begin
      slot_read_issued <= slot_lookup | evict_issue | sweep_issue;
    end
  end

  // SLOT CAPTURE

  logic        slot_capture_clk;
  logic [61:0] slot_capture;

  clock_gate u_gate_slot_capture (
    .clk         (core_clk),
    .enable      (slot_read_issued),
    .test_enable (scan_en),
    .gated_clk   (slot_capture_clk)
  );

  always_ff @(posedge slot_capture_clk) begin
    slot_capture <= slot_read_data[63:2];
  end

  // LOOKUP COMPARES

  // The slot table read at edge 4 misses a write-back that is still waiting,
  // so the accumulator entry is copied when it holds the same slot.
  logic [5:0]  lookup_samples;
  logic        open_at_lookup;
  logic        same_pixel;
  logic        slot_taken;
  logic        record_time_match;
  logic        record_count_fits;
  logic        snapshot_hit;
  logic        slot_unowned;
  logic        snapshot_index_match;
  logic        snapshot_time_match;
  logic        snapshot_count_fits;

  assign lookup_samples    = {2'b00, lookup_count_m1} + 6'd1;
  assign open_at_lookup    = open_slots[lookup_slot];
  assign same_pixel        = res_valid & (res_index == lookup_index);
  assign slot_taken        = res_valid & (res_slot == lookup_slot);
  assign record_time_match = lookup_time == res_start + {10'd0, res_count};
  assign record_count_fits = {1'b0, res_count} + {1'b0, lookup_samples} <= 7'd32;
  assign snapshot_hit      = acc_pending & (acc_slot == lookup_slot);
  assign slot_unowned      = open_at_lookup & ~slot_taken;

  // The copied entry is tested here, a cycle early, so that only the table
  // entry is tested in the resolve cycle.
  assign snapshot_index_match = acc_index == lookup_index;
  assign snapshot_time_match  = lookup_time == acc_start + {10'd0, acc_count};
  assign snapshot_count_fits  = {1'b0, acc_count} + {1'b0, lookup_samples} <= 7'd32;

  // RESOLVE STAGE

  logic        resolve_valid;
  logic        resolve_clk;
  logic [9:0]  resolve_index;
  logic [3:0]  resolve_count_m1;
  logic [15:0] resolve_time;
  logic [7:0]  resolve_slot;
  logic        resolve_same_pixel;
  logic        resolve_record_keeps;   // record continues
  logic        resolve_snapshot_hit;
  logic        resolve_snapshot_live;
  logic        resolve_snapshot_keeps; // copied entry continues
  logic        resolve_table_open;     // table entry decides, slot open and free
  logic        snapshot_clk;
  logic [61:0] snapshot_entry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= lookup_valid & lookup_late;
    end
  end

  clock_gate u_gate_resolve (
    .clk         (core_clk),
    .enable      (lookup_valid & lookup_late),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_index        <= lookup_index;
    resolve_count_m1     <= lookup_count_m1;
    resolve_time         <= lookup_time;
    resolve_slot         <= lookup_slot;
    resolve_same_pixel   <= same_pixel;
    resolve_record_keeps <= same_pixel & record_time_match & record_count_fits;
    resolve_snapshot_hit <= snapshot_hit;
  end

  // Everything but the table entry is known now, so the resolve decision is
  // folded into a few flags here.
  always_ff @(posedge resolve_clk) begin
    resolve_snapshot_live  <= snapshot_hit & slot_unowned & snapshot_index_match;
    resolve_snapshot_keeps <= snapshot_hit & slot_unowned & snapshot_index_match & snapshot_time_match & snapshot_count_fits;
    resolve_table_open     <= ~snapshot_hit & slot_unowned;
  end

  clock_gate u_gate_snapshot (
    .clk         (core_clk),
    .enable      (lookup_valid & lookup_late & snapshot_hit),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_entry <= slot_write_data[63:2];
  end

  // LATENCY REPORT

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latency_valid  <= 1'b0;
      latency_first  <= 1'b0;
      latency_cycles <= '0;
    end else begin
      latency_valid  <= lookup_valid & lookup_late;
      latency_first  <= lookup_first;
      latency_cycles <= cycle_stamp - lookup_stamp;
    end
  end

  // RESOLVE

  logic [61:0] entry;
  logic [15:0] entry_start;
  logic [12:0] entry_charge;
  logic [16:0] entry_wsum;
  logic [5:0]  entry_count;
  logic [5:0]  resolve_samples;
  logic        table_live;
  logic        table_continues;
  logic        live;
  logic        continues;
  logic [7:0]  live_slot;
  logic [15:0] live_start;
  logic [5:0]  live_count;

  assign entry        = resolve_snapshot_hit ? snapshot_entry : slot_capture;
  assign entry_start  = entry[51:36];
  assign entry_charge = entry[35:23];
  assign entry_wsum   = entry[22:6];
  assign entry_count  = entry[5:0];

  // table entry test
  logic [15:0] capture_start;
  logic [5:0]  capture_count;
  logic [15:0] time_inverse;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic        capture_index_match;
  logic        capture_time_match;
  logic        capture_count_fits;

  // The test start + count == time is done in carry-save form, so no carry
  // chain follows the capture flops. It holds exactly when the sum and the
  // shifted majority of start, count and ~time are complements.
  assign capture_start = slot_capture[51:36];
  assign capture_count = slot_capture[5:0];
  assign time_inverse  = ~resolve_time;
  assign save_sum      = capture_start ^ {10'd0, capture_count} ^ time_inverse;
  assign save_carry    = (capture_start & {10'd0, capture_count}) | (capture_start & time_inverse) | ({10'd0, capture_count} & time_inverse);

  assign resolve_samples     = {2'b00, resolve_count_m1} + 6'd1;
  assign capture_index_match = slot_capture[61:52] == resolve_index;
  assign capture_time_match  = &(save_sum ^ {save_carry[14:0], 1'b0});
  assign capture_count_fits  = {1'b0, capture_count} + {1'b0, resolve_samples} <= 7'd32;

  assign table_live      = resolve_snapshot_live | (resolve_table_open & capture_index_match);
  assign table_continues = resolve_snapshot_keeps | (resolve_table_open & capture_index_match & capture_time_match & capture_count_fits);

  // A packet of the pixel resolved just before owns the newest state of that
  // pixel, whatever the tables returned.
  assign live       = resolve_same_pixel | table_live;
  assign live_slot  = resolve_same_pixel ? res_slot : resolve_slot;
  assign live_start = resolve_same_pixel ? res_start : entry_start;
  assign live_count = resolve_same_pixel ? res_count : entry_count;
  assign continues  = resolve_record_keeps | (~resolve_same_pixel & table_continues);

  // NEW SLOT CHOICE

  logic       use_recent;
  logic       evict;
  logic [7:0] new_slot;

  assign use_recent = ~reserve_valid & ~live & recent_valid;
  assign evict      = ~reserve_valid & ~live & ~recent_valid;

  always_comb begin
    if (reserve_valid) begin
      new_slot = reserve_slot;
    end else if (live) begin
      new_slot = live_slot;
    end else if (recent_valid) begin
      new_slot = recent_slot;
    end else begin
      new_slot = oldest_slot;
    end
  end

  // The bank admits a header to a full ring only while the oldest waveform
  // is known and idle, so an eviction never finds it otherwise.
  evict_oldest_check : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (resolve_valid & ~continues & evict) |-> (oldest_valid & ~oldest_busy)
  );

  // RESOLVED RECORD

  logic record_clk;

  clock_gate u_gate_record (
    .clk         (core_clk),
    .enable      (resolve_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    res_slot    <= continues ? live_slot : new_slot;
    res_index   <= resolve_index;
    res_start   <= continues ? live_start : resolve_time;
    res_count   <= (continues ? live_count : 6'd0) + resolve_samples;
    res_offset  <= continues ? live_count[4:0] : 5'd0;
    res_mode    <= continues ? (resolve_same_pixel ? MODE_CHAIN : MODE_LOAD) : MODE_ZERO;
    base_charge <= entry_charge;
    base_wsum   <= entry_wsum;
  end

  // The slot search takes the slot about to open decoded in flops of its
  // own, away from the wide fanout of set_pending and set_slot.
  logic set_next;

  assign set_next = resolve_valid & ~continues & (reserve_valid | use_recent);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid        <= 1'b0;
      res_active       <= 1'b0;
      pointer_pending  <= 1'b0;
      close_from_entry <= 1'b0;
      close_from_acc   <= 1'b0;
      set_pending      <= 1'b0;
      set_slot         <= '0;
      set_group_bits   <= '0;
      set_offset_bits  <= '0;
      clear_pending    <= 1'b0;
      clear_slot       <= '0;
      last_slot        <= 8'hFF;
      evict_evt        <= 1'b0;
      res_opened       <= 1'b0;
    end else begin
      close_from_entry <= resolve_valid & ~continues & live & ~resolve_same_pixel;
      close_from_acc   <= resolve_valid & ~continues & resolve_same_pixel;
      set_pending      <= set_next;
      set_slot         <= new_slot;
      set_group_bits   <= set_next ? 16'd1 << new_slot[7:4] : 16'd0;
      set_offset_bits  <= set_next ? 16'd1 << new_slot[3:0] : 16'd0;
      clear_pending    <= resolve_valid & ~continues & live & reserve_valid;
      clear_slot       <= live_slot;
      evict_evt        <= resolve_valid & ~continues & evict;
      res_opened       <= resolve_valid & ~continues;

      if (resolve_valid) begin
        res_valid <= 1'b1;
      end else if (sweep_close && sweep_slot == res_slot) begin
        res_valid <= 1'b0;
      end

      if (resolve_valid) begin
        res_active <= 1'b1;
      end else if (acc_finishing) begin
        res_active <= 1'b0;
      end

      if (resolve_valid && !continues) begin
        pointer_pending <= 1'b1;
        last_slot       <= new_slot;
      end else if (pointer_write) begin
        pointer_pending <= 1'b0;
      end
    end
  end

  // ACCUMULATOR

  bank_accumulator u_accumulator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_last   (sample_last),
    .pedestal_load (lookup_valid & ~lookup_late),
    .pedestal      (pixel_field[15:8]),
    .packet_slot   (res_slot),
    .packet_index  (res_index),
    .packet_start  (res_start),
    .packet_count  (res_count),
    .packet_offset (res_offset),
    .packet_mode   (res_mode),
    .base_charge   (base_charge),
    .base_wsum     (base_wsum),
    .drain         (slot_drain),
    .busy          (acc_busy),
    .finishing     (acc_finishing),
    .pending       (acc_pending),
    .slot          (acc_slot),
    .index         (acc_index),
    .start         (acc_start),
    .count         (acc_count),
    .charge        (acc_charge),
    .wsum          (acc_wsum)
  );

  // EVICTION READ

  // Issued after the resolve, before the new owner can write the slot back,
  // and never while a resolve could push a close in the same cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evict_waiting  <= 1'b0;
      evict_issued   <= 1'b0;
      evict_captured <= 1'b0;
      evict_slot     <= '0;
    end else begin
      evict_issued   <= evict_issue;
      evict_captured <= evict_issued;
      if (resolve_valid && !continues && evict) begin
        evict_waiting <= 1'b1;
        evict_slot    <= oldest_slot;
      end else if (evict_issue) begin
        evict_waiting <= 1'b0;
      end
    end
  end

  // SLOT SEARCH

  bank_free_search u_free_search (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .open_slots    (open_slots),
    .recent_valid  (recent_valid),
    .recent_slot   (recent_slot),
    .pending_group (set_group_bits),
    .pending_bit   (set_offset_bits),
    .last_slot     (last_slot),
    .take          (resolve_valid & ~continues & reserve_valid),
    .reserve_valid (reserve_valid),
    .reserve_slot  (reserve_slot)
  );

  // OPEN BITS

  // The sweep's close arrives late, so it picks between two counts.
  logic [8:0] open_count_kept;

  assign open_count_kept = open_count + {8'd0, set_pending} - {8'd0, clear_pending};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_slots   <= '0;
      open_count   <= '0;
      recent_valid <= 1'b0;
      recent_slot  <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (set_pending && set_slot == 8'(i)) begin
          open_slots[i] <= 1'b1;
        end else if (clear_pending && clear_slot == 8'(i)) begin
          open_slots[i] <= 1'b0;
        end else if (sweep_close && sweep_slot == 8'(i)) begin
          open_slots[i] <= 1'b0;
        end
      end

      open_count <= sweep_close ? open_count_kept - 9'd1 : open_count_kept;

      // last freed slot
      if (clear_pending) begin
        recent_valid <= 1'b1;
        recent_slot  <= clear_slot;
      end else if (sweep_close) begin
        recent_valid <= 1'b1;
        recent_slot  <= sweep_slot;
      end else if (resolve_valid && !continues && use_recent) begin
        recent_valid <= 1'b0;
      end
    end
  end

  // QUIET SWEEP

  logic        flush_active;
  logic        flush_clean;
  logic [7:0]  flush_visits;
  logic        sweep_hold;
  logic        sweep_quiet;
  logic        hold_now;
  logic        sweep_open;
  logic        sweep_open_held;  // open bit in the close cycle
  logic        lookups_in_flight;
  logic        closes_waiting;
  logic [2:0]  queue_need;
  logic [1:0]  sweep_need;
  logic        sweep_blocked;
  logic        sweep_advance;
  logic        sweep_skip;
  logic [15:0] sweep_age;
  logic        quiet_now;

  assign sweep_open        = open_slots[sweep_slot];
  assign lookups_in_flight = request_valid | lookup_valid | resolve_valid;
  assign closes_waiting    = close_from_entry | close_from_acc;

  // A slot stays untouched while anything could still change it or read it
  // as live.
  assign hold_now = (lookup_valid & lookup_late & (lookup_slot == sweep_slot))
                  | (resolve_valid & (resolve_slot == sweep_slot))
                  | (res_valid & (res_active | lookups_in_flight) & (res_slot == sweep_slot))
                  | (acc_pending & (acc_slot == sweep_slot))
                  | (set_pending & (set_slot == sweep_slot))
                  | (clear_pending & (clear_slot == sweep_slot))
                  | ((evict_waiting | evict_issued | evict_captured) & (evict_slot == sweep_slot));

  // The read is issued only when no other read can land in the capture flops
  // before the close has used them.
  assign sweep_issue = (sweep_state == SWEEP_SCAN) & sweep_open & ~slot_lookup & ~acc_pending
                     & ~request_late & ~lookup_valid & ~resolve_valid
                     & ~evict_waiting & ~evict_issued & ~evict_captured;

  sweep_open_held_check : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (sweep_state == SWEEP_CLOSE) |-> (sweep_open_held == open_slots[sweep_slot])
  );

  // age of the last sample
  assign sweep_age = chip_time - (slot_capture[51:36] + {10'd0, slot_capture[5:0]} - 16'd1);
  assign quiet_now = ~sweep_age[15] & (sweep_age > quiet_ticks);

  assign queue_need = {2'b00, request_valid} + {2'b00, lookup_valid} + {2'b00, resolve_valid}
                    + {2'b00, closes_waiting} + {2'b00, evict_waiting | evict_issued | evict_captured};

  // A resolve or a waiting close blocks the sweep on its own, so the room
  // test leaves them out.
  assign sweep_need    = {1'b0, request_valid} + {1'b0, lookup_valid} + {1'b0, evict_waiting | evict_issued | evict_captured};
  assign sweep_blocked = resolve_valid | set_pending | clear_pending | closes_waiting | evict_captured
                       | ({1'b0, queue_free} < {2'b00, sweep_need} + 4'd2);

  // The slot and its open bit stay still from the check to the close cycle,
  // so the close uses the bit registered in the check cycle instead of the
  // 256-way mux.
  assign sweep_close   = (sweep_state == SWEEP_CLOSE) & (sweep_quiet | flush_active) & ~sweep_hold & ~hold_now & sweep_open_held & ~sweep_blocked;
  assign sweep_skip    = (sweep_state == SWEEP_CLOSE) & sweep_open_held & (sweep_hold | hold_now);
  assign sweep_advance = ((sweep_state == SWEEP_SCAN) & ~sweep_open)
                       | ((sweep_state == SWEEP_CLOSE) & (sweep_close | ~(sweep_quiet | flush_active) | sweep_skip | ~sweep_open_held));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_state     <= SWEEP_SCAN;
      sweep_slot      <= '0;
      sweep_hold      <= 1'b0;
      sweep_quiet     <= 1'b0;
      sweep_open_held <= 1'b0;
      flush_active    <= 1'b0;
      flush_clean     <= 1'b0;
      flush_visits    <= '0;
    end else begin
      case (sweep_state)
        SWEEP_SCAN: begin
          if (sweep_issue) begin
            sweep_state <= SWEEP_READ;
          end
          sweep_hold <= hold_now;
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_CHECK;
          sweep_hold  <= sweep_hold | hold_now;
        end
        SWEEP_CHECK: begin
          sweep_state     <= SWEEP_CLOSE;
          sweep_hold      <= sweep_hold | hold_now;
          sweep_quiet     <= flush_active | quiet_now;
          sweep_open_held <= (set_pending && set_slot == sweep_slot) || (sweep_open && !(clear_pending && clear_slot == sweep_slot));
        end
        default: begin
          sweep_state <= SWEEP_SCAN;
        end
      endcase

      if (sweep_advance) begin
        sweep_slot   <= sweep_slot + 8'd1;
        flush_visits <= flush_visits + 8'd1;
      end

      // flush pass
      if (flush) begin
        flush_active <= 1'b1;
        flush_clean  <= 1'b1;
        flush_visits <= '0;
      end else if (open_count == 9'd0 && !set_pending) begin
        flush_active <= 1'b0;
      end else if (sweep_advance && flush_visits == 8'hFF) begin
        flush_active <= flush_active & ~(flush_clean & ~sweep_skip);
        flush_clean  <= 1'b1;
      end else if (sweep_skip) begin
        flush_clean <= 1'b0;
      end
    end
  end

  // OLDEST WAVEFORM

  // The lead is the open waveform with the earliest start, the lowest slot
  // among equal starts. Each opening and each sweep read of an open slot is
  // offered to it. A close of its slot voids it, and it is known again once
  // the sweep has read every slot after that. A slot that the pipeline holds
  // may be newer than its table entry, so its visit counts for nothing.
  logic        keep_valid;
  logic [15:0] keep_start;
  logic        sweep_offer;
  logic        visit_good;
  logic        visit_bad;
  logic        offer_valid;
  logic [7:0]  offer_slot;
  logic [15:0] offer_start;
  logic [15:0] start_gap;
  logic        offer_older;
  logic        oldest_void;
  logic [7:0]  lap_steps;

  // The read is judged in the check cycle and offered in the close cycle.
  assign sweep_offer = (sweep_state == SWEEP_CLOSE) & keep_valid & ~res_opened & ~(closes_waiting & (clear_slot == sweep_slot));
  assign visit_good  = sweep_advance & ((sweep_state == SWEEP_SCAN) | ~sweep_open_held | sweep_close | sweep_offer);
  assign visit_bad   = sweep_advance & ~visit_good;

  assign offer_valid = res_opened | sweep_offer;
  assign offer_slot  = res_opened ? res_slot : sweep_slot;
  assign offer_start = res_opened ? res_start : keep_start;

  // Starts compare by their difference, so they must lie within half the
  // timestamp range of each other.
  assign start_gap   = oldest_start - offer_start;
  assign offer_older = (start_gap == 16'd0) ? (offer_slot < oldest_slot) : ~start_gap[15];
  assign oldest_void = oldest_held & ((closes_waiting & (clear_slot == oldest_slot)) | (res_opened & (res_slot == oldest_slot))
                                    | (sweep_close & (sweep_slot == oldest_slot)));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      keep_valid    <= 1'b0;
      keep_start    <= '0;
      oldest_held   <= 1'b0;
      oldest_known  <= 1'b1;
      oldest_slot   <= '0;
      oldest_start  <= '0;
      lap_steps     <= '0;
    end else begin
      if (sweep_state == SWEEP_CHECK) begin
        keep_valid <= sweep_open & ~quiet_now & ~flush_active & ~sweep_hold & ~hold_now;
        keep_start <= slot_capture[51:36];
      end

      if (oldest_void) begin
        oldest_held  <= offer_valid;
        oldest_slot  <= offer_slot;
        oldest_start <= offer_start;
      end else if (offer_valid && (!oldest_held || offer_older)) begin
        oldest_held  <= 1'b1;
        oldest_slot  <= offer_slot;
        oldest_start <= offer_start;
      end

      if (oldest_void) begin
        oldest_known <= 1'b0;
        lap_steps    <= '0;
      end else if (!oldest_known && visit_bad) begin
        lap_steps <= '0;
      end else if (!oldest_known && visit_good) begin
        lap_steps    <= lap_steps + 8'd1;
        oldest_known <= lap_steps == 8'hFF;
      end
    end
  end

  assign oldest_valid = oldest_known & oldest_held;
  assign oldest_busy  = (res_valid & (res_active | acc_pending) & (res_slot == oldest_slot)) | (acc_pending & (acc_slot == oldest_slot));

  // CLOSE QUEUE

  // The point builder reads the full pixel number and has no use for the
  // sample count, so the bank bits go in and only four count bits remain.
  logic        push_close;
  logic [61:0] close_source;
  logic [62:0] push_entry;

  assign push_close = closes_waiting | evict_captured | sweep_close;

  always_comb begin
    if (close_from_acc) begin
      close_source = slot_write_data[63:2];
    end else if (close_from_entry) begin
      close_source = entry;
    end else begin
      close_source = slot_capture;
    end
  end

  assign push_entry = {evict_captured, close_source[61:52], 2'(BANK), close_source[51:6], close_source[3:0]};

  bank_close_queue u_close_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (push_close),
    .push_entry (push_entry),
    .out_valid  (close_valid),
    .out_ready  (close_ready),
    .out_entry  (close_entry),
    .free_count (queue_free)
  );

  // READY AND IDLE

  // Counted against the header that may be on the input this cycle, so the
  // crossbar can sample ready a cycle late without overrunning the bank.
  logic [2:0] headers_in_flight;
  logic [8:0] closed_count;
  logic       queue_room;
  logic       slot_room;

  assign headers_in_flight = {2'b00, header_valid} + {2'b00, request_valid} + {2'b00, lookup_valid} + {2'b00, resolve_valid};
  assign closed_count      = 9'd256 - open_count - {8'd0, set_pending};
  assign queue_room        = {1'b0, queue_free} >= {1'b0, queue_need} + {3'd0, header_valid} + 4'd1;
  assign slot_room         = (closed_count >= {6'd0, headers_in_flight} + 9'd3)
                           | ((headers_in_flight == 3'd0) & ~evict_waiting & ~evict_issued & ~evict_captured
                              & ((closed_count != 9'd0) | (oldest_valid & ~oldest_busy)));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      idle  <= 1'b0;
    end else begin
      ready <= queue_room & slot_room;
      idle  <= (open_count == 9'd0) & ~set_pending & ~header_valid & ~lookups_in_flight & ~sample_valid & ~acc_busy
             & ~acc_pending & ~closes_waiting & ~evict_waiting & ~evict_issued & ~evict_captured
             & ~pointer_pending & (queue_free == 3'd4);
    end
  end

  // PEDESTAL ACCESS

  assign pedestal_issue = (pedestal_state == PEDESTAL_IDLE) & pedestal_request & ~pixel_lookup & ~pointer_pending;

  logic [7:0] pedestal_field;

  assign pedestal_field = pixel_capture[{pedestal_index[1:0], 4'd8} +: 8];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pedestal_state     <= PEDESTAL_IDLE;
      pedestal_ack       <= 1'b0;
      pedestal_read_data <= '0;
    end else begin
      pedestal_ack <= 1'b0;
      case (pedestal_state)
        PEDESTAL_IDLE: begin
          if (pedestal_issue && pedestal_write) begin
            pedestal_state <= PEDESTAL_DONE;
            pedestal_ack   <= 1'b1;
          end else if (pedestal_issue) begin
            pedestal_state <= PEDESTAL_READ;
          end
        end
        PEDESTAL_READ: begin
          pedestal_state <= PEDESTAL_SHOW;
        end
        PEDESTAL_SHOW: begin
          pedestal_state     <= PEDESTAL_DONE;
          pedestal_ack       <= 1'b1;
          pedestal_read_data <= pedestal_field;
        end
        // wait for the request to drop
        default: begin
          if (!pedestal_request) begin
            pedestal_state <= PEDESTAL_IDLE;
          end
        end
      endcase
    end
  end

endmodule
