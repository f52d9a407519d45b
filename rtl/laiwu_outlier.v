// Outlier unit. The decision stage compares the head beat's two triples with
// the row waiting at u_complete's output. A triple for that row is applied, an
// empty or backward one is dropped, and a later one (or the chunk's TLAST)
// releases the row. At most one product is applied a cycle, the low triple's
// before the high one's, so the activation buffer needs a single read port.
// Each applied product or release becomes an operation that fetches a[col]
// in two cycles, forms two partial products and adds both into the row sum, so
// rows leave in order at up to one a cycle.
// A list belongs to the outlier stream, not to a job: the discard of a list's
// rest after a range triple (mode and low_done_q) runs with or without a job
// and is cleared only by a core reset or by the list's TLAST beat.
module laiwu_outlier (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // sequencer
  input  wire        job_start,
  input  wire        job_active,

  // rows from u_complete
  input  wire        row_valid,
  output wire        row_ready,
  input  wire [9:0]  row_index,
  input  wire [31:0] row_sum,
  input  wire        row_chunk_last,
  input  wire        row_chunk_odd,
  input  wire        row_first_chunk,
  input  wire        row_last_chunk,

  // triples from u_outlier_in
  input  wire        beat_valid,
  output wire        beat_ready,
  input  wire [63:0] beat_data,
  input  wire        beat_last,

  // activation read, answered by u_act_buf two cycles later
  output wire        act_odd,
  output wire [5:0]  act_col,
  input  wire [7:0]  act_value,

  // rows to u_accum
  output reg         out_valid,
  output reg  [9:0]  out_index,
  output reg  [31:0] out_sum,
  output reg         out_chunk_last,
  output reg         out_first_chunk,
  output reg         out_last_chunk,

  // vector release to u_act_buf
  output reg         vector_free,
  output reg         vector_free_odd,

  // errors
  output reg         err_outlier_order,
  output reg         err_outlier_range
);

  localparam MODE_LIST = 2'd0;
  localparam MODE_FLUSH = 2'd1;
  localparam MODE_DISCARD = 2'd2;

  reg [1:0] mode_q;
  reg       low_done_q;
  reg       row_started_q;
  reg [2:0] chunk_gap_q;

  // triple fields
  wire [15:0] value0 = beat_data[31:16];
  wire [5:0]  column0 = beat_data[15:10];
  wire [9:0]  row0 = beat_data[9:0];
  wire [15:0] value1 = beat_data[63:48];
  wire [5:0]  column1 = beat_data[47:42];
  wire [9:0]  row1 = beat_data[41:32];

  wire live0 = !low_done_q && (value0 != 16'd0);
  wire live1 = value1 != 16'd0;
  wire before0 = row0 < row_index;
  wire same0 = row0 == row_index;
  wire after0 = !before0 && !same0;
  wire before1 = row1 < row_index;
  wire same1 = row1 == row_index;
  wire after1 = !before1 && !same1;

  // decision
  wire row_open = row_valid && (chunk_gap_q == 3'd0);
  wire beat_on = beat_valid && job_active;
  wire list_step = (mode_q == MODE_LIST) && row_open && beat_on;
  wire flush_step = (mode_q == MODE_FLUSH) && row_open;
  wire discard_step = (mode_q == MODE_DISCARD) && beat_valid;

  wire release_by0 = list_step && live0 && after0;
  wire apply0 = list_step && live0 && same0;
  wire stop1 = live1 && (after1 || (same1 && !low_done_q));
  wire hold_high = list_step && !release_by0 && stop1;
  wire release_by1 = hold_high && after1;
  wire consume_list = list_step && !release_by0 && !stop1;
  wire apply1 = consume_list && live1 && same1;
  wire release_tlast = consume_list && beat_last;

  wire release_list = release_by0 || release_by1 || release_tlast;
  wire row_release = release_list || flush_step;
  wire operation = apply0 || apply1 || row_release;

  assign row_ready = row_release;
  assign beat_ready = consume_list || discard_step;

  // mode
  always @(posedge clk) begin
    if (reset) begin
      mode_q <= MODE_LIST;
      low_done_q <= 1'b0;
    end else begin
      case (mode_q)
        MODE_LIST: begin
          if (release_tlast && !row_chunk_last) begin
            mode_q <= MODE_FLUSH;
          end else if ((release_by0 || release_by1) && row_chunk_last) begin
            mode_q <= MODE_DISCARD;
          end
        end
        MODE_FLUSH: begin
          if (flush_step && row_chunk_last) begin
            mode_q <= MODE_LIST;
          end
        end
        default: begin
          if (discard_step && beat_last) begin
            mode_q <= MODE_LIST;
          end
        end
      endcase
      if (beat_ready) begin
        low_done_q <= 1'b0;
      end else if (hold_high) begin
        low_done_q <= 1'b1;
      end
    end
  end

  // row state, which belongs to the job
  always @(posedge clk) begin
    if (reset || job_start) begin
      row_started_q <= 1'b0;
    end else if (row_release) begin
      row_started_q <= 1'b0;
    end else if (operation) begin
      row_started_q <= 1'b1;
    end
  end

  // The accumulator writes a chunk's last word four cycles after taking its
  // last row, so the next chunk's first row waits five cycles behind it. That
  // keeps the first reads of the next chunk behind every write of this one.
  always @(posedge clk) begin
    if (reset || job_start) begin
      chunk_gap_q <= 3'd0;
    end else if (row_release && row_chunk_last) begin
      chunk_gap_q <= 3'd4;
    end else if (chunk_gap_q != 3'd0) begin
      chunk_gap_q <= chunk_gap_q - 3'd1;
    end
  end

  // errors
  always @(posedge clk) begin
    if (reset) begin
      err_outlier_order <= 1'b0;
      err_outlier_range <= 1'b0;
    end else begin
      err_outlier_order <= (list_step && live0 && before0) || (consume_list && live1 && before1);
      err_outlier_range <= discard_step && (live0 || live1);
    end
  end

  // activation fetch for the triple that can be applied
  assign act_odd = row_chunk_odd;
  assign act_col = low_done_q ? column1 : column0;

  // operation pipeline (fetch, fetch, partial products, add)
  // The activation buffer is at the other end of the strip and takes two
  // cycles to answer, so both partial products go straight into the row sum.
  reg s1_valid_q;
  reg s2_valid_q;
  reg s3_valid_q;
  reg s4_valid_q;

  always @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= operation;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  wire pipe_clk;
  wire sum_clk;

  laiwu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (row_valid || s1_valid_q || s2_valid_q || s3_valid_q || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  laiwu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (s4_valid_q || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // row fields {odd, last_chunk, first_chunk, chunk_last, index, sum} and
  // operation flags {release, first}
  reg [45:0] s1_row_q;
  reg [45:0] s2_row_q;
  reg [45:0] s3_row_q;
  reg [45:0] s4_row_q;
  reg [1:0]  s1_flags_q;
  reg [1:0]  s2_flags_q;
  reg [1:0]  s3_flags_q;
  reg [1:0]  s4_flags_q;
  reg [15:0] s1_value_q;
  reg [15:0] s2_value_q;
  reg [15:0] s3_value_q;
  reg signed [7:0]  s3_activation_q;
  reg signed [16:0] s4_low_q;
  reg signed [15:0] s4_high_q;

  // product split by value byte, low byte unsigned
  wire signed [8:0] value_low = {1'b0, s3_value_q[7:0]};
  wire signed [7:0] value_high = s3_value_q[15:8];

  always @(posedge pipe_clk) begin
    s1_row_q <= {row_chunk_odd, row_last_chunk, row_first_chunk, row_chunk_last, row_index, row_sum};
    s1_flags_q <= {row_release, !row_started_q};
    if (apply0) begin
      s1_value_q <= value0;
    end else if (apply1) begin
      s1_value_q <= value1;
    end else begin
      s1_value_q <= 16'd0;
    end

    s2_row_q <= s1_row_q;
    s2_flags_q <= s1_flags_q;
    s2_value_q <= s1_value_q;

    s3_row_q <= s2_row_q;
    s3_flags_q <= s2_flags_q;
    s3_value_q <= s2_value_q;
    s3_activation_q <= act_value;

    s4_row_q <= s3_row_q;
    s4_flags_q <= s3_flags_q;
    s4_low_q <= value_low * s3_activation_q;
    s4_high_q <= value_high * s3_activation_q;
  end

  // row sum, 32-bit wrap
  wire [31:0] s4_base = s4_flags_q[0] ? s4_row_q[31:0] : out_sum;
  wire [31:0] s4_high = {{8{s4_high_q[15]}}, s4_high_q, 8'd0};
  wire [31:0] s4_low = {{15{s4_low_q[16]}}, s4_low_q};

  always @(posedge sum_clk) begin
    out_sum <= s4_base + s4_high + s4_low;
    out_index <= s4_row_q[41:32];
    out_chunk_last <= s4_row_q[42];
    out_first_chunk <= s4_row_q[43];
    out_last_chunk <= s4_row_q[44];
    vector_free_odd <= s4_row_q[45];
  end

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      vector_free <= 1'b0;
    end else begin
      out_valid <= s4_valid_q && s4_flags_q[1];
      vector_free <= s4_valid_q && s4_flags_q[1] && s4_row_q[42];
    end
  end

endmodule
