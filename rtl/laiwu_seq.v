// Job and chunk sequencer. A START from the register interface opens a job,
// and the sequencer then starts the rebuild of chunk c once its activation
// vector is in and every lookup of chunk c-1 has read the banks. It counts
// tables, completed chunks and chunk cycles for the status registers. The job
// ends with the last result beat.
module laiwu_seq (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        start,
  input  wire [10:0] start_rows,
  input  wire [15:0] start_chunks,
  input  wire        start_slot,

  output reg         job_start,
  output wire [10:0] job_rows,
  output wire [15:0] job_chunks,
  output wire        job_slot,
  output reg         job_active,

  output reg         table_valid,
  output reg         table_parity,
  output reg  [15:0] tables_done,
  output reg         rebuild_start,
  output wire        rebuild_chunk_odd,

  input  wire [4:0]  grant_count,
  input  wire        rebuild_done,
  input  wire [1:0]  vector_full,
  input  wire        chunk_done,
  input  wire        job_done,

  output reg         done,
  output reg  [31:0] chunk_cycles,
  output reg  [15:0] chunks_done
);

  // The register interface loads the job words only at START, so they are
  // held for the whole job.
  assign job_rows = start_rows;
  assign job_chunks = start_chunks;
  assign job_slot = start_slot;

  // job state
  always @(posedge clk) begin
    job_start <= start;
  end

  always @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        job_active <= 1'b1;
        done <= 1'b0;
      end else if (job_done) begin
        job_active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // rebuild issue
  reg         rebuilding;
  reg  [15:0] tables_left;
  reg  [14:0] grants_left;

  // vector_full reads only vectors that no rebuild has used yet, so chunk c
  // is never built from the vector of chunk c-2 still waiting to be freed.
  wire next_parity = tables_done[0];

  wire chunks_left = (tables_left != 16'd0);
  wire lookups_finished = (grants_left == 15'd0);
  wire vector_ready = vector_full[next_parity];
  wire rebuild_go = job_active & ~rebuilding & chunks_left & vector_ready & lookups_finished;

  assign rebuild_chunk_odd = tables_done[0];

  always @(posedge clk) begin
    rebuild_start <= rebuild_go;
  end

  always @(posedge clk) begin
    if (reset) begin
      rebuilding <= 1'b0;
      table_valid <= 1'b0;
      table_parity <= 1'b0;
      tables_done <= 16'd0;
    end else begin
      if (start) begin
        table_valid <= 1'b0;
        tables_done <= 16'd0;
      end else if (rebuild_go) begin
        rebuilding <= 1'b1;
        table_valid <= 1'b0;
      end else if (rebuild_done) begin
        rebuilding <= 1'b0;
        table_valid <= 1'b1;
        table_parity <= next_parity;
        tables_done <= tables_done + 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      tables_left <= start_chunks;
    end else if (rebuild_go) begin
      tables_left <= tables_left - 16'd1;
    end
  end

  // Lookups of the chunk in the banks, counted down from 16*R. Zero before
  // the first table lets chunk 0 start on its vector alone.
  always @(posedge clk) begin
    if (start) begin
      grants_left <= 15'd0;
    end else if (rebuild_done) begin
      grants_left <= {start_rows, 4'b0000};
    end else begin
      grants_left <= grants_left - {10'd0, grant_count};
    end
  end

  // Chunk timer: reads 1 in the first cycle of a chunk, so at chunk_done it
  // holds the chunk's length inclusive of both ends.
  reg [31:0] chunk_timer;

  always @(posedge clk) begin
    if (start | chunk_done) begin
      chunk_timer <= 32'd1;
    end else if (job_active & (chunk_timer != 32'hFFFF_FFFF)) begin
      chunk_timer <= chunk_timer + 32'd1;
    end
  end

  // chunk statistics
  wire statistics_enable = reset | start | chunk_done;
  wire statistics_clk;

  laiwu_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (statistics_enable),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  always @(posedge statistics_clk) begin
    if (reset | start) begin
      chunk_cycles <= 32'd0;
      chunks_done <= 16'd0;
    end else begin
      chunks_done <= chunks_done + 16'd1;
      if (chunk_timer > chunk_cycles) begin
        chunk_cycles <= chunk_timer;
      end
    end
  end

endmodule
