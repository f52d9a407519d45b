// Accumulator and result drain. Row r lives in word r[9:2], lane r[1:0] of
// the 256x128 macro. The first row of a word reads the old word (except in
// chunk 0), each row adds its sum into its lane with INT32 saturation, and the
// word is written once its last lane is in, so a word of four rows needs two
// port cycles. After the job's last write the words 0 .. (R-1)/4 are read out
// through a two-entry queue into the registered result port.
module laiwu_accum (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // rows from u_outlier
  input  wire         row_valid,
  input  wire [9:0]   row_index,
  input  wire [31:0]  row_sum,
  input  wire         row_chunk_last,
  input  wire         row_first_chunk,
  input  wire         row_last_chunk,

  // sequencer
  output wire         chunk_done,
  output reg          job_done,

  // result stream
  output reg          result_tvalid,
  input  wire         result_tready,
  output reg  [127:0] result_tdata,
  output reg          result_tlast
);

  // macro port
  reg          write_pending_q;
  reg  [7:0]   write_word_q;
  reg          write_chunk_last_q;
  reg          write_job_last_q;
  reg          drain_active_q;
  reg  [7:0]   drain_word_q;
  wire         drain_read;
  wire [127:0] sum_word;
  wire [127:0] read_word;

  wire read_now = row_valid && (row_index[1:0] == 2'd0) && !row_first_chunk;
  wire write_now = write_pending_q && !read_now;

  reg [7:0] macro_addr;

  always @* begin
    if (read_now) begin
      macro_addr = row_index[9:2];
    end else if (write_now) begin
      macro_addr = write_word_q;
    end else begin
      macro_addr = drain_word_q;
    end
  end

  laiwu_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (read_now || write_now || drain_read),
    .we    (write_now),
    .addr  (macro_addr),
    .wdata (sum_word),
    .rdata (read_word)
  );

  assign chunk_done = write_now && write_chunk_last_q;

  // row pipeline (read, add, saturate)
  reg s1_valid_q;
  reg s1_read_q;
  reg s2_valid_q;
  reg s3_valid_q;

  always @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s1_read_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= row_valid;
      s1_read_q <= read_now;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  wire pipe_clk;
  wire old_clk;

  laiwu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (row_valid || s1_valid_q || s2_valid_q || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  laiwu_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (s1_read_q || reset),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  reg [9:0]  s1_index_q;
  reg [31:0] s1_sum_q;
  reg        s1_first_chunk_q;
  reg        s1_chunk_last_q;
  reg        s1_last_chunk_q;
  reg [95:0] old_upper_q;
  reg [9:0]  s2_index_q;
  reg [31:0] s2_sum_q;
  reg [31:0] s2_old_q;
  reg        s2_chunk_last_q;
  reg        s2_last_chunk_q;
  reg [9:0]  s3_index_q;
  reg [31:0] s3_total_q;
  reg        s3_overflow_q;
  reg        s3_negative_q;
  reg        s3_chunk_last_q;
  reg        s3_last_chunk_q;

  // The macro gives the old word for one cycle only, so lane 0 takes it at
  // once and lanes 1 to 3 are kept for the rows that follow.
  always @(posedge old_clk) begin
    old_upper_q <= read_word[127:32];
  end

  reg [31:0] s1_old;

  always @* begin
    case (s1_index_q[1:0])
      2'd0: s1_old = read_word[31:0];
      2'd1: s1_old = old_upper_q[31:0];
      2'd2: s1_old = old_upper_q[63:32];
      default: s1_old = old_upper_q[95:64];
    endcase
  end

  wire [31:0] total = s2_old_q + s2_sum_q;

  always @(posedge pipe_clk) begin
    s1_index_q <= row_index;
    s1_sum_q <= row_sum;
    s1_first_chunk_q <= row_first_chunk;
    s1_chunk_last_q <= row_chunk_last;
    s1_last_chunk_q <= row_last_chunk;

    s2_index_q <= s1_index_q;
    s2_sum_q <= s1_sum_q;
    if (s1_first_chunk_q) begin
      s2_old_q <= 32'd0;
    end else begin
      s2_old_q <= s1_old;
    end
    s2_chunk_last_q <= s1_chunk_last_q;
    s2_last_chunk_q <= s1_last_chunk_q;

    s3_index_q <= s2_index_q;
    s3_total_q <= total;
    s3_overflow_q <= (s2_old_q[31] == s2_sum_q[31]) && (total[31] != s2_old_q[31]);
    s3_negative_q <= s2_old_q[31];
    s3_chunk_last_q <= s2_chunk_last_q;
    s3_last_chunk_q <= s2_last_chunk_q;
  end

  // saturate
  reg  [31:0] lane_sum;

  always @* begin
    if (!s3_overflow_q) begin
      lane_sum = s3_total_q;
    end else if (s3_negative_q) begin
      lane_sum = 32'h80000000;
    end else begin
      lane_sum = 32'h7fffffff;
    end
  end

  // word assembly, lanes past the chunk's last row written as 0
  reg [3:0] lane_past;

  always @* begin
    case (s3_index_q[1:0])
      2'd0: lane_past = 4'b1110;
      2'd1: lane_past = 4'b1100;
      2'd2: lane_past = 4'b1000;
      default: lane_past = 4'b0000;
    endcase
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      wire lane_clk;
      wire lane_own = s3_index_q[1:0] == k;
      reg [31:0] lane_q;

      laiwu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((s3_valid_q && (lane_own || (s3_chunk_last_q && lane_past[k]))) || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        if (lane_own) begin
          lane_q <= lane_sum;
        end else begin
          lane_q <= 32'd0;
        end
      end

      assign sum_word[32*k+31:32*k] = lane_q;
    end
  endgenerate

  // A read in the same cycle takes the port and the write goes a cycle later,
  // which is still before the next word's first sum reaches lane 0.
  wire word_complete = s3_valid_q && ((s3_index_q[1:0] == 2'd3) || s3_chunk_last_q);

  always @(posedge clk) begin
    if (reset) begin
      write_pending_q <= 1'b0;
      write_chunk_last_q <= 1'b0;
      write_job_last_q <= 1'b0;
    end else if (word_complete) begin
      write_pending_q <= 1'b1;
      write_chunk_last_q <= s3_chunk_last_q;
      write_job_last_q <= s3_chunk_last_q && s3_last_chunk_q;
    end else if (write_now) begin
      write_pending_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (word_complete) begin
      write_word_q <= s3_index_q[9:2];
    end
  end

  // drain reads, at most three words held or in flight
  reg       fetch_valid_q;
  reg       fetch_last_q;
  reg [7:0] drain_last_q;
  reg [1:0] queue_count_q;
  reg       queue_read_q;
  reg       queue_write_q;

  wire [2:0] held = {2'b00, result_tvalid} + {1'b0, queue_count_q} + {2'b00, fetch_valid_q};
  wire       drain_final = drain_word_q == drain_last_q;

  assign drain_read = drain_active_q && (held < 3'd3);

  always @(posedge clk) begin
    if (reset) begin
      drain_active_q <= 1'b0;
      drain_word_q <= 8'd0;
      fetch_valid_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      if (write_now && write_job_last_q) begin
        drain_active_q <= 1'b1;
        drain_word_q <= 8'd0;
      end else if (drain_read) begin
        drain_active_q <= !drain_final;
        drain_word_q <= drain_word_q + 8'd1;
      end
      fetch_valid_q <= drain_read;
      fetch_last_q <= drain_read && drain_final;
    end
  end

  always @(posedge clk) begin
    if (write_now && write_job_last_q) begin
      drain_last_q <= write_word_q;
    end
  end

  // result queue and port register
  wire out_free = !result_tvalid || result_tready;
  wire queue_ready = queue_count_q != 2'd0;
  wire out_take = out_free && (queue_ready || fetch_valid_q);
  wire queue_pop = out_take && queue_ready;
  wire queue_push = fetch_valid_q && !(out_take && !queue_ready);

  wire entry0_clk;
  wire entry1_clk;
  wire out_clk;
  reg [128:0] entry0_q;
  reg [128:0] entry1_q;

  laiwu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((queue_push && !queue_write_q) || reset),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  laiwu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((queue_push && queue_write_q) || reset),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  laiwu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_q <= {fetch_last_q, read_word};
  end

  always @(posedge entry1_clk) begin
    entry1_q <= {fetch_last_q, read_word};
  end

  reg [128:0] out_next;

  always @* begin
    if (!queue_ready) begin
      out_next = {fetch_last_q, read_word};
    end else if (queue_read_q) begin
      out_next = entry1_q;
    end else begin
      out_next = entry0_q;
    end
  end

  always @(posedge out_clk) begin
    if (reset) begin
      result_tlast <= 1'b0;
    end else begin
      result_tlast <= out_next[128];
    end
    result_tdata <= out_next[127:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      result_tvalid <= 1'b0;
      queue_count_q <= 2'd0;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (out_free) begin
        result_tvalid <= queue_ready || fetch_valid_q;
      end
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_read_q <= !queue_read_q;
      end
      if (queue_push) begin
        queue_write_q <= !queue_write_q;
      end
      job_done <= result_tvalid && result_tready && result_tlast;
    end
  end

  // Checks. The outlier unit leaves five cycles between chunks, so a read
  // never meets a pending write of its own word, and a finished word never
  // waits behind an older one.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(read_now && write_pending_q && (row_index[9:2] == write_word_q)));
      assert (!(word_complete && write_pending_q && !write_now));
    end
  end

endmodule
