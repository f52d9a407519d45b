// Row dispatch: deals index rows to the lanes, row r of a chunk to lane r mod LANES.
// A row of chunk c is taken only while c < K and c <= tables_done, so rows never
// run two chunks ahead of the table in the banks, and only when its lane's next
// slot is free. The row is registered here and broadcast with the set of banks
// its indices fall in, and the target lane loads it one cycle after the transfer.
module laiwu_dispatch #(
  parameter LANES = 16
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             job_start,
  input  wire             job_active,
  input  wire [10:0]      job_rows,
  input  wire [15:0]      job_chunks,
  input  wire [15:0]      tables_done,

  input  wire             row_valid,
  output wire             row_ready,
  input  wire [127:0]     row_data,
  input  wire             row_last,

  input  wire [LANES-1:0] lane_free,
  output reg  [LANES-1:0] load_lane,
  output reg  [127:0]     load_indices,
  output reg  [7:0]       load_banks,
  output reg              load_parity,

  output reg              err_index_tlast
);

  reg [LANES-1:0] lane_ring;
  reg [9:0]       rows_left;
  reg [15:0]      chunk;
  reg             chunk_open;
  reg [7:0]       row_banks;
  reg [LANES-1:0] lane_free_seen;

  integer k;

  wire [10:0] last_row = job_rows - 11'd1;
  wire        final_row = (rows_left == 10'd0);
  wire        lane_ready = |(lane_free_seen & lane_ring);
  wire        accept;

  assign row_ready = chunk_open & lane_ready;
  assign accept = row_valid & row_ready;

  // The free flags come from lanes all along the strip, so they are
  // registered here, and row_ready then depends on local flops only. A
  // registered flag lags a load by three cycles, so the lane being loaded is
  // marked busy for one more cycle. The cycle right after a transfer never
  // targets the same lane, because the next row goes to the next lane and the
  // chunk gate closes after a chunk's last row.
  always @(posedge clk) begin
    lane_free_seen <= lane_free & ~load_lane;
  end

  // chunk gate
  // The cycle after a chunk's last row is closed, so the gate then sees the
  // new chunk number.
  always @(posedge clk) begin
    if (reset) begin
      chunk_open <= 1'b0;
    end else begin
      chunk_open <= job_active & ~job_start & (chunk != job_chunks) & (chunk <= tables_done) & ~(accept & final_row);
    end
  end

  // row and chunk counters
  always @(posedge clk) begin
    if (reset) begin
      lane_ring <= {{(LANES-1){1'b0}}, 1'b1};
      rows_left <= 10'd0;
      chunk <= 16'd0;
    end else if (job_start) begin
      lane_ring <= {{(LANES-1){1'b0}}, 1'b1};
      rows_left <= last_row[9:0];
      chunk <= 16'd0;
    end else if (accept) begin
      if (final_row) begin
        lane_ring <= {{(LANES-1){1'b0}}, 1'b1};
        rows_left <= last_row[9:0];
        chunk <= chunk + 16'd1;
      end else begin
        lane_ring <= {lane_ring[LANES-2:0], lane_ring[LANES-1]};
        rows_left <= rows_left - 10'd1;
      end
    end
  end

  // lane load
  always @(posedge clk) begin
    if (reset) begin
      load_lane <= {LANES{1'b0}};
      err_index_tlast <= 1'b0;
    end else begin
      load_lane <= accept ? lane_ring : {LANES{1'b0}};
      err_index_tlast <= accept & (row_last ^ final_row);
    end
  end

  // banks the row's indices fall in
  always @* begin
    row_banks = 8'd0;
    for (k = 0; k < 16; k = k + 1) begin
      row_banks[row_data[8*k +: 3]] = 1'b1;
    end
  end

  // The row follows the port every cycle; a lane reads it only in the cycle
  // its load bit is set.
  always @(posedge clk) begin
    load_indices <= row_data;
    load_banks <= row_banks;
    load_parity <= chunk[0];
  end

endmodule
