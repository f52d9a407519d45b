// laiwu-gemv: codebook-lookup GEMV engine with sparse outlier correction
module laiwu_gemv #(
  parameter LANES = 12
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         index_tvalid,
  output wire         index_tready,
  input  wire [127:0] index_tdata,
  input  wire         index_tlast,

  input  wire         act_tvalid,
  output wire         act_tready,
  input  wire [63:0]  act_tdata,
  input  wire [1:0]   act_tuser,
  input  wire         act_tlast,

  input  wire         outlier_tvalid,
  output wire         outlier_tready,
  input  wire [63:0]  outlier_tdata,
  input  wire         outlier_tlast,

  output wire         result_tvalid,
  input  wire         result_tready,
  output wire [127:0] result_tdata,
  output wire         result_tlast,

  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // resets
  wire reset;
  wire reset_early;

  // sequencer
  wire        start;
  wire [10:0] start_rows;
  wire [15:0] start_chunks;
  wire        start_slot;
  wire        job_start;
  wire [10:0] job_rows;
  wire [15:0] job_chunks;
  wire        job_slot;
  wire        job_active;
  wire        job_finished;
  wire [31:0] chunk_cycles;
  wire [15:0] chunks_done;
  wire        table_valid;
  wire        table_parity;
  wire [15:0] tables_done;
  wire        rebuild_start;
  wire        rebuild_chunk_odd;
  wire        rebuild_done;
  wire [4:0]  grant_count;
  wire [1:0]  vector_full;
  wire        chunk_done;
  wire        job_done;

  // errors
  wire err_cb_slot_active;
  wire err_tuser_reserved;
  wire err_cb_tlast;
  wire err_act_tlast;
  wire err_index_tlast;
  wire err_outlier_order;
  wire err_outlier_range;

  // register interface and crossing
  laiwu_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .core_reset          (reset),
    .core_reset_early    (reset_early),
    .start               (start),
    .start_rows          (start_rows),
    .start_chunks        (start_chunks),
    .start_slot          (start_slot),
    .status_busy         (job_active),
    .status_done         (job_finished),
    .status_chunk_cycles (chunk_cycles),
    .status_chunks_done  (chunks_done),
    .err_cb_slot_active  (err_cb_slot_active),
    .err_tuser_reserved  (err_tuser_reserved),
    .err_cb_tlast        (err_cb_tlast),
    .err_act_tlast       (err_act_tlast),
    .err_index_tlast     (err_index_tlast),
    .err_outlier_order   (err_outlier_order),
    .err_outlier_range   (err_outlier_range),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

  laiwu_seq u_seq (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (start),
    .start_rows        (start_rows),
    .start_chunks      (start_chunks),
    .start_slot        (start_slot),
    .job_start         (job_start),
    .job_rows          (job_rows),
    .job_chunks        (job_chunks),
    .job_slot          (job_slot),
    .job_active        (job_active),
    .table_valid       (table_valid),
    .table_parity      (table_parity),
    .tables_done       (tables_done),
    .rebuild_start     (rebuild_start),
    .rebuild_chunk_odd (rebuild_chunk_odd),
    .grant_count       (grant_count),
    .rebuild_done      (rebuild_done),
    .vector_full       (vector_full),
    .chunk_done        (chunk_done),
    .job_done          (job_done),
    .done              (job_finished),
    .chunk_cycles      (chunk_cycles),
    .chunks_done       (chunks_done)
  );

  // stream port registers
  wire         row_valid;
  wire         row_ready;
  wire [127:0] row_data;
  wire         row_last;

  laiwu_skid #(
    .WIDTH (129)
  ) u_index_in (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .s_valid     (index_tvalid),
    .s_ready     (index_tready),
    .s_data      ({index_tlast, index_tdata}),
    .m_valid     (row_valid),
    .m_ready     (row_ready),
    .m_data      ({row_last, row_data})
  );

  wire        act_beat_valid;
  wire        act_beat_ready;
  wire [63:0] act_beat_data;
  wire [1:0]  act_beat_user;
  wire        act_beat_last;

  laiwu_skid #(
    .WIDTH (67)
  ) u_act_in (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .s_valid     (act_tvalid),
    .s_ready     (act_tready),
    .s_data      ({act_tlast, act_tuser, act_tdata}),
    .m_valid     (act_beat_valid),
    .m_ready     (act_beat_ready),
    .m_data      ({act_beat_last, act_beat_user, act_beat_data})
  );

  wire        outlier_beat_valid;
  wire        outlier_beat_ready;
  wire [63:0] outlier_beat_data;
  wire        outlier_beat_last;

  laiwu_skid #(
    .WIDTH (65)
  ) u_outlier_in (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .s_valid     (outlier_tvalid),
    .s_ready     (outlier_tready),
    .s_data      ({outlier_tlast, outlier_tdata}),
    .m_valid     (outlier_beat_valid),
    .m_ready     (outlier_beat_ready),
    .m_data      ({outlier_beat_last, outlier_beat_data})
  );

  // codebook store and activation buffer
  wire         cb_beat_valid;
  wire         cb_beat_ready;
  wire [63:0]  cb_beat_data;
  wire         cb_beat_slot;
  wire         cb_beat_last;
  wire         cb_read;
  wire [5:0]   cb_addr;
  wire [255:0] cb_rdata;
  wire         builder_act_odd;
  wire [3:0]   builder_act_word;
  wire [31:0]  builder_act_data;
  wire         outlier_act_odd;
  wire [5:0]   outlier_act_col;
  wire [7:0]   outlier_act_value;
  wire         vector_free;
  wire         vector_free_odd;

  laiwu_codebook u_codebook (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .job_active         (job_active),
    .job_slot           (job_slot),
    .beat_valid         (cb_beat_valid),
    .beat_ready         (cb_beat_ready),
    .beat_data          (cb_beat_data),
    .beat_slot          (cb_beat_slot),
    .beat_last          (cb_beat_last),
    .cb_read            (cb_read),
    .cb_addr            (cb_addr),
    .cb_rdata           (cb_rdata),
    .err_cb_slot_active (err_cb_slot_active),
    .err_cb_tlast       (err_cb_tlast)
  );

  laiwu_act_buf u_act_buf (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .job_start          (job_start),
    .job_chunks         (job_chunks),
    .rebuild_start      (rebuild_start),
    .rebuild_chunk_odd  (rebuild_chunk_odd),
    .vector_full        (vector_full),
    .beat_valid         (act_beat_valid),
    .beat_ready         (act_beat_ready),
    .beat_data          (act_beat_data),
    .beat_user          (act_beat_user),
    .beat_last          (act_beat_last),
    .cb_beat_valid      (cb_beat_valid),
    .cb_beat_ready      (cb_beat_ready),
    .cb_beat_data       (cb_beat_data),
    .cb_beat_slot       (cb_beat_slot),
    .cb_beat_last       (cb_beat_last),
    .vector_free        (vector_free),
    .vector_free_odd    (vector_free_odd),
    .builder_odd        (builder_act_odd),
    .builder_word       (builder_act_word),
    .builder_data       (builder_act_data),
    .outlier_odd        (outlier_act_odd),
    .outlier_col        (outlier_act_col),
    .outlier_act        (outlier_act_value),
    .err_tuser_reserved (err_tuser_reserved),
    .err_act_tlast      (err_act_tlast)
  );

  // table builder
  wire         table_we;
  wire [7:0]   table_addr;
  wire [255:0] table_wdata;

  laiwu_builder u_builder (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rebuild_start     (rebuild_start),
    .rebuild_chunk_odd (rebuild_chunk_odd),
    .job_slot          (job_slot),
    .rebuild_done      (rebuild_done),
    .cb_read           (cb_read),
    .cb_addr           (cb_addr),
    .cb_rdata          (cb_rdata),
    .act_odd           (builder_act_odd),
    .act_word          (builder_act_word),
    .act_data          (builder_act_data),
    .table_we          (table_we),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata)
  );

  // table banks
  wire [7:0]   read_enable;
  wire [63:0]  read_addr;
  wire [255:0] read_data;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : u_bank
      laiwu_bank u_bank (
        .clk         (clk),
        .reset       (reset),
        .table_we    (table_we),
        .table_addr  (table_addr),
        .table_wdata (table_wdata[32*b+31:32*b]),
        .read_enable (read_enable[b]),
        .read_addr   (read_addr[8*b+7:8*b]),
        .read_data   (read_data[32*b+31:32*b])
      );
    end
  endgenerate

  // row dispatch
  wire [LANES-1:0] lane_free;
  wire [LANES-1:0] load_lane;
  wire [127:0]     load_indices;
  wire [7:0]       load_banks;
  wire             load_parity;

  laiwu_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .job_start       (job_start),
    .job_active      (job_active),
    .job_rows        (job_rows),
    .job_chunks      (job_chunks),
    .tables_done     (tables_done),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .row_last        (row_last),
    .lane_free       (lane_free),
    .load_lane       (load_lane),
    .load_indices    (load_indices),
    .load_banks      (load_banks),
    .load_parity     (load_parity),
    .err_index_tlast (err_index_tlast)
  );

  // lookup lanes
  wire [7:0]          bank_turn;
  wire [LANES-1:0]    request_valid;
  wire [3*LANES-1:0]  request_bank;
  wire [8*LANES-1:0]  request_word;
  wire [LANES-1:0]    request_half;
  wire [LANES-1:0]    entry_valid;
  wire [16*LANES-1:0] entry;
  wire [LANES-1:0]    lane_done;
  wire [20*LANES-1:0] lane_sum;
  wire [LANES-1:0]    lane_take;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : u_lane
      laiwu_lane #(
        .LANE (l)
      ) u_lane (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .load          (load_lane[l]),
        .load_indices  (load_indices),
        .load_banks    (load_banks),
        .load_parity   (load_parity),
        .row_free      (lane_free[l]),
        .table_valid   (table_valid),
        .table_parity  (table_parity),
        .bank_turn     (bank_turn),
        .request_valid (request_valid[l]),
        .request_bank  (request_bank[3*l+2:3*l]),
        .request_word  (request_word[8*l+7:8*l]),
        .request_half  (request_half[l]),
        .entry_valid   (entry_valid[l]),
        .entry         (entry[16*l+15:16*l]),
        .row_done      (lane_done[l]),
        .row_sum       (lane_sum[20*l+19:20*l]),
        .row_take      (lane_take[l])
      );
    end
  endgenerate

  // allocator and crossbar
  laiwu_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk           (clk),
    .reset         (reset),
    .bank_turn     (bank_turn),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .request_word  (request_word),
    .request_half  (request_half),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .grant_count   (grant_count)
  );

  // row completion
  wire        complete_valid;
  wire        complete_ready;
  wire [9:0]  complete_index;
  wire [31:0] complete_sum;
  wire        complete_chunk_last;
  wire        complete_chunk_odd;
  wire        complete_first_chunk;
  wire        complete_last_chunk;

  laiwu_complete #(
    .LANES (LANES)
  ) u_complete (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_rows        (job_rows),
    .job_chunks      (job_chunks),
    .lane_done       (lane_done),
    .lane_sum        (lane_sum),
    .lane_take       (lane_take),
    .row_valid       (complete_valid),
    .row_ready       (complete_ready),
    .row_index       (complete_index),
    .row_sum         (complete_sum),
    .row_chunk_last  (complete_chunk_last),
    .row_chunk_odd   (complete_chunk_odd),
    .row_first_chunk (complete_first_chunk),
    .row_last_chunk  (complete_last_chunk)
  );

  // The outlier unit's ready depends on the head triple and the job state,
  // and u_complete turns it into its take decision for the lanes. A two-entry
  // buffer between them gives u_complete a registered ready. Both of its sides
  // are core logic, so its ready clears with reset.
  wire        outlier_row_valid;
  wire        outlier_row_ready;
  wire [9:0]  outlier_row_index;
  wire [31:0] outlier_row_sum;
  wire        outlier_row_chunk_last;
  wire        outlier_row_chunk_odd;
  wire        outlier_row_first_chunk;
  wire        outlier_row_last_chunk;

  laiwu_skid #(
    .WIDTH (46)
  ) u_complete_out (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset),
    .s_valid     (complete_valid),
    .s_ready     (complete_ready),
    .s_data      ({complete_chunk_odd, complete_last_chunk, complete_first_chunk, complete_chunk_last, complete_index, complete_sum}),
    .m_valid     (outlier_row_valid),
    .m_ready     (outlier_row_ready),
    .m_data      ({outlier_row_chunk_odd, outlier_row_last_chunk, outlier_row_first_chunk, outlier_row_chunk_last, outlier_row_index, outlier_row_sum})
  );

  // outlier unit
  wire        sum_valid;
  wire [9:0]  sum_index;
  wire [31:0] sum_value;
  wire        sum_chunk_last;
  wire        sum_first_chunk;
  wire        sum_last_chunk;

  laiwu_outlier u_outlier (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .job_start         (job_start),
    .job_active        (job_active),
    .row_valid         (outlier_row_valid),
    .row_ready         (outlier_row_ready),
    .row_index         (outlier_row_index),
    .row_sum           (outlier_row_sum),
    .row_chunk_last    (outlier_row_chunk_last),
    .row_chunk_odd     (outlier_row_chunk_odd),
    .row_first_chunk   (outlier_row_first_chunk),
    .row_last_chunk    (outlier_row_last_chunk),
    .beat_valid        (outlier_beat_valid),
    .beat_ready        (outlier_beat_ready),
    .beat_data         (outlier_beat_data),
    .beat_last         (outlier_beat_last),
    .act_odd           (outlier_act_odd),
    .act_col           (outlier_act_col),
    .act_value         (outlier_act_value),
    .out_valid         (sum_valid),
    .out_index         (sum_index),
    .out_sum           (sum_value),
    .out_chunk_last    (sum_chunk_last),
    .out_first_chunk   (sum_first_chunk),
    .out_last_chunk    (sum_last_chunk),
    .vector_free       (vector_free),
    .vector_free_odd   (vector_free_odd),
    .err_outlier_order (err_outlier_order),
    .err_outlier_range (err_outlier_range)
  );

  // accumulator and result port
  laiwu_accum u_accum (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .row_valid       (sum_valid),
    .row_index       (sum_index),
    .row_sum         (sum_value),
    .row_chunk_last  (sum_chunk_last),
    .row_first_chunk (sum_first_chunk),
    .row_last_chunk  (sum_last_chunk),
    .chunk_done      (chunk_done),
    .job_done        (job_done),
    .result_tvalid   (result_tvalid),
    .result_tready   (result_tready),
    .result_tdata    (result_tdata),
    .result_tlast    (result_tlast)
  );

  // LANES must stay within 12 to 18: the lane count register is five bits
  // wide and the chunk bound is met only in that range.
  always @(posedge clk) begin
    assert (LANES >= 12 && LANES <= 18);
  end

endmodule
