// Row completion: collects finished rows from the lanes in row order and hands
// them to the outlier unit with their row number and chunk flags. Row r of a
// chunk is the oldest row of lane r mod LANES, so a one-hot ring walks the lanes
// and restarts at lane 0 with each chunk. The 20-bit lane sum is sign-extended.
module laiwu_complete #(
  parameter LANES = 16
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                scan_en,

  input  wire                job_start,
  input  wire [10:0]         job_rows,
  input  wire [15:0]         job_chunks,

  input  wire [LANES-1:0]    lane_done,
  input  wire [20*LANES-1:0] lane_sum,
  output reg  [LANES-1:0]    lane_take,

  output reg                 row_valid,
  input  wire                row_ready,
  output reg  [9:0]          row_index,
  output reg  [31:0]         row_sum,
  output reg                 row_chunk_last,
  output reg                 row_chunk_odd,
  output reg                 row_first_chunk,
  output reg                 row_last_chunk
);

  reg [LANES-1:0] lane_ring;
  reg [9:0]       row;
  reg [9:0]       rows_left;
  reg [15:0]      chunk;
  reg [19:0]      head_sum;
  reg [LANES-1:0] done_seen;
  reg [LANES-1:0] take_before;

  wire [10:0] last_row = job_rows - 11'd1;
  wire [15:0] last_chunk = job_chunks - 16'd1;
  wire        final_row = (rows_left == 10'd0);
  wire        head_done = |(done_seen & lane_ring);

  // The done flags come from lanes all along the strip, so they are
  // registered here and lag a take by three cycles. A lane taken in either of
  // the two previous cycles is skipped. That happens only at a chunk boundary
  // where (R - 1) or (R - 2) mod LANES is 0. The sum is read live, because a
  // done row's sum holds until the row is taken.
  wire        head_taken = |((lane_take | take_before) & lane_ring);

  wire        advance = head_done & ~head_taken & (~row_valid | row_ready);
  wire        output_clk;

  integer l;

  // head lane sum
  always @* begin
    head_sum = 20'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (lane_ring[l]) begin
        head_sum = head_sum | lane_sum[20*l +: 20];
      end
    end
  end

  // row and chunk counters
  always @(posedge clk) begin
    if (reset) begin
      lane_ring <= {{(LANES-1){1'b0}}, 1'b1};
      row <= 10'd0;
      rows_left <= 10'd0;
      chunk <= 16'd0;
    end else if (job_start) begin
      lane_ring <= {{(LANES-1){1'b0}}, 1'b1};
      row <= 10'd0;
      rows_left <= last_row[9:0];
      chunk <= 16'd0;
    end else if (advance) begin
      if (final_row) begin
        lane_ring <= {{(LANES-1){1'b0}}, 1'b1};
        row <= 10'd0;
        rows_left <= last_row[9:0];
        chunk <= chunk + 16'd1;
      end else begin
        lane_ring <= {lane_ring[LANES-2:0], lane_ring[LANES-1]};
        row <= row + 10'd1;
        rows_left <= rows_left - 10'd1;
      end
    end
  end

  // done flags
  always @(posedge clk) begin
    if (reset) begin
      done_seen <= {LANES{1'b0}};
    end else begin
      done_seen <= lane_done;
    end
  end

  // take and output handshake
  always @(posedge clk) begin
    if (reset) begin
      lane_take <= {LANES{1'b0}};
      take_before <= {LANES{1'b0}};
      row_valid <= 1'b0;
    end else begin
      lane_take <= advance ? lane_ring : {LANES{1'b0}};
      take_before <= lane_take;
      if (advance) begin
        row_valid <= 1'b1;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
    end
  end

  // output row register
  laiwu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    row_index <= row;
    row_sum <= {{12{head_sum[19]}}, head_sum};
    row_chunk_last <= final_row;
    row_chunk_odd <= chunk[0];
    row_first_chunk <= (chunk == 16'd0);
    row_last_chunk <= (chunk == last_chunk);
  end

endmodule
