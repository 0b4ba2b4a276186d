// Sample delay, pedestal subtraction and running sums of one bank.
module bank_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  input  logic        sample_last,
  input  logic        pedestal_load,
  input  logic [7:0]  pedestal,
  input  logic [7:0]  packet_slot,
  input  logic [9:0]  packet_index,
  input  logic [15:0] packet_start,
  input  logic [5:0]  packet_count,
  input  logic [4:0]  packet_offset,    // ticks from start to the first sample
  input  logic [1:0]  packet_mode,
  input  logic [12:0] base_charge,
  input  logic [16:0] base_wsum,
  input  logic        drain,
  output logic        busy,
  output logic        finishing,
  output logic        pending,
  output logic [7:0]  slot,
  output logic [9:0]  index,
  output logic [15:0] start,
  output logic [5:0]  count,
  output logic [12:0] charge,
  output logic [16:0] wsum
);

  localparam logic [1:0] MODE_LOAD  = 2'd1;
  localparam logic [1:0] MODE_CHAIN = 2'd2;

  // VALID FLAGS

  // Samples move one stage a cycle with no stall, so each packet reaches the
  // adder exactly seven cycles after its first sample arrived.
  logic arrival_valid;
  logic delay_valid;
  logic aligned_valid;
  logic excess_valid;
  logic held_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      delay_valid   <= 1'b0;
      aligned_valid <= 1'b0;
      excess_valid  <= 1'b0;
      held_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      arrival_valid <= sample_valid;
      delay_valid   <= arrival_valid;
      aligned_valid <= delay_valid;
      excess_valid  <= aligned_valid;
      held_valid    <= excess_valid;
      product_valid <= held_valid;
    end
  end

  assign busy = arrival_valid | delay_valid | aligned_valid | excess_valid | held_valid | product_valid;

  // PEDESTAL

  logic       pedestal_clk;
  logic [7:0] pedestal_value;

  clock_gate u_gate_pedestal (
    .clk         (clk),
    .enable      (pedestal_load),
    .test_enable (scan_en),
    .gated_clk   (pedestal_clk)
  );

  always_ff @(posedge pedestal_clk) begin
    pedestal_value <= pedestal;
  end

  // SAMPLE PIPELINE

  logic pipeline_clk;

  clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (sample_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  logic [7:0]  arrival_data;
  logic        arrival_last;
  logic [7:0]  delay_data;
  logic        delay_last;
  logic [7:0]  aligned_data;
  logic        aligned_last;
  logic [7:0]  excess_data;
  logic        excess_last;
  logic [7:0]  held_data;
  logic        held_last;
  logic [12:0] product_data;
  logic [7:0]  product_excess;
  logic        product_last;
  logic        product_first;
  logic        product_load;     // first sample adds to the table's sums
  logic        product_zero;     // first sample starts from zero
  logic [4:0]  next_offset;

  logic [7:0]  aligned_excess;
  logic        held_first;
  logic [4:0]  held_offset;

  assign aligned_excess = aligned_data > pedestal_value ? aligned_data - pedestal_value : 8'd0;
  assign held_first     = held_valid & ~product_valid;
  assign held_offset    = held_first ? packet_offset : next_offset;

  always_ff @(posedge pipeline_clk) begin
    arrival_data   <= sample_data;
    arrival_last   <= sample_last;
    delay_data     <= arrival_data;
    delay_last     <= arrival_last;
    aligned_data   <= delay_data;
    aligned_last   <= delay_last;
    excess_data    <= aligned_excess;
    excess_last    <= aligned_last;
    held_data      <= excess_data;
    held_last      <= excess_last;
    product_data   <= held_data * held_offset;
    product_excess <= held_data;
    product_last   <= held_last;
    product_first  <= held_first;
    product_load   <= held_first & (packet_mode == MODE_LOAD);
    product_zero   <= held_first & (packet_mode != MODE_LOAD) & (packet_mode != MODE_CHAIN);
    next_offset    <= held_offset + 5'd1;
  end

  // RUNNING SUMS

  // The first sample's choice of base is decoded a stage early, so the adders
  // start from flops.
  logic        sum_clk;
  logic        first_add;
  logic [12:0] charge_base;
  logic [16:0] wsum_base;

  assign first_add = product_valid & product_first;

  always_comb begin
    charge_base = charge;
    wsum_base   = wsum;
    if (product_load) begin
      charge_base = base_charge;
      wsum_base   = base_wsum;
    end else if (product_zero) begin
      charge_base = '0;
      wsum_base   = '0;
    end
  end

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    charge <= charge_base + {5'd0, product_excess};
    wsum   <= wsum_base + {4'd0, product_data};
    if (first_add) begin
      slot  <= packet_slot;
      index <= packet_index;
      start <= packet_start;
      count <= packet_count;
    end
  end

  // WRITE-BACK FLAG

  assign finishing = product_valid & product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (finishing) begin
      pending <= 1'b1;
    end else if (drain) begin
      pending <= 1'b0;
    end
  end

endmodule
