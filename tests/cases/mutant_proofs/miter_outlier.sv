// Outlier port register and outlier unit against the pair whose port register
// loads its output word in every free cycle
module miter_outlier (
  input wire          clk,
  input wire          reset,
  input wire          reset_early,
  input wire          s_valid,
  input wire [64:0]   s_data,
  input wire          job_start,
  input wire          job_active,
  input wire          row_valid,
  input wire [9:0]    row_index,
  input wire [31:0]   row_sum,
  input wire          row_chunk_last,
  input wire          row_chunk_odd,
  input wire          row_first_chunk,
  input wire          row_last_chunk,
  input wire [1023:0] vectors
);
  wire a_s_ready, b_s_ready, a_beat_valid, b_beat_valid, a_beat_ready, b_beat_ready;
  wire [64:0] a_beat, b_beat;
  wire [67:0] a_skid, b_skid;
  wire a_row_ready, b_row_ready, a_act_odd, b_act_odd;
  wire [5:0] a_act_col, b_act_col;
  wire a_out_valid, b_out_valid, a_chunk_last, b_chunk_last, a_first, b_first, a_last, b_last;
  wire [9:0] a_out_index, b_out_index;
  wire [31:0] a_out_sum, b_out_sum;
  wire a_free, b_free, a_free_odd, b_free_odd, a_order, b_order, a_range, b_range;
  wire [511:0] a_probe, b_probe;
  wire [7:0] a_activation, b_activation;
  wire [47:0] a_values, b_values;
  wire [3:0] a_valids, b_valids;

  skid_a #(.WIDTH(65)) u_a_skid (.clk(clk), .reset(reset), .reset_early(reset_early), .s_valid(s_valid), .s_ready(a_s_ready),
    .s_data(s_data), .m_valid(a_beat_valid), .m_ready(a_beat_ready), .m_data(a_beat), .probe(a_skid));
  skid_b #(.WIDTH(65)) u_b_skid (.clk(clk), .reset(reset), .reset_early(reset_early), .s_valid(s_valid), .s_ready(b_s_ready),
    .s_data(s_data), .m_valid(b_beat_valid), .m_ready(b_beat_ready), .m_data(b_beat), .probe(b_skid));

  // activation read as in laiwu_act_buf, over any vector contents
  reg [6:0] a_select, b_select;
  reg [7:0] a_act, b_act;
  always @(posedge clk) begin
    a_select <= {a_act_odd, a_act_col};
    b_select <= {b_act_odd, b_act_col};
    a_act <= vectors[{a_select, 3'd0} +: 8];
    b_act <= vectors[{b_select, 3'd0} +: 8];
  end

  outlier_f u_a (.clk(clk), .reset(reset), .scan_en(1'b0), .job_start(job_start), .job_active(job_active),
    .row_valid(row_valid), .row_ready(a_row_ready), .row_index(row_index), .row_sum(row_sum), .row_chunk_last(row_chunk_last),
    .row_chunk_odd(row_chunk_odd), .row_first_chunk(row_first_chunk), .row_last_chunk(row_last_chunk),
    .beat_valid(a_beat_valid), .beat_ready(a_beat_ready), .beat_data(a_beat[63:0]), .beat_last(a_beat[64]),
    .act_odd(a_act_odd), .act_col(a_act_col), .act_value(a_act), .out_valid(a_out_valid), .out_index(a_out_index),
    .out_sum(a_out_sum), .out_chunk_last(a_chunk_last), .out_first_chunk(a_first), .out_last_chunk(a_last),
    .vector_free(a_free), .vector_free_odd(a_free_odd), .err_outlier_order(a_order), .err_outlier_range(a_range),
    .probe(a_probe), .probe_values(a_values), .probe_valids(a_valids), .probe_activation(a_activation));
  outlier_f u_b (.clk(clk), .reset(reset), .scan_en(1'b0), .job_start(job_start), .job_active(job_active),
    .row_valid(row_valid), .row_ready(b_row_ready), .row_index(row_index), .row_sum(row_sum), .row_chunk_last(row_chunk_last),
    .row_chunk_odd(row_chunk_odd), .row_first_chunk(row_first_chunk), .row_last_chunk(row_last_chunk),
    .beat_valid(b_beat_valid), .beat_ready(b_beat_ready), .beat_data(b_beat[63:0]), .beat_last(b_beat[64]),
    .act_odd(b_act_odd), .act_col(b_act_col), .act_value(b_act), .out_valid(b_out_valid), .out_index(b_out_index),
    .out_sum(b_out_sum), .out_chunk_last(b_chunk_last), .out_first_chunk(b_first), .out_last_chunk(b_last),
    .vector_free(b_free), .vector_free_odd(b_free_odd), .err_outlier_order(b_order), .err_outlier_range(b_range),
    .probe(b_probe), .probe_values(b_values), .probe_valids(b_valids), .probe_activation(b_activation));

  // The core reset lasts far longer than four cycles, and it clears the
  // sequencer's job_active and the row register in front of the unit too.
  reg [2:0] reset_age = 3'd0;
  always @(posedge clk) begin
    reset_age <= reset ? (reset_age == 3'd7 ? 3'd7 : reset_age + 3'd1) : 3'd0;
  end

  always @* begin
    if (reset_age != 3'd0 && reset_age < 3'd4)
      assume (reset);
    if (reset_age != 3'd0)
      assume (!job_active && !row_valid);
  end

  // from a start of zeros in both, as the mutant analysis takes it
  initial assume (a_skid == 0 && b_skid == 0 && a_beat == 0 && b_beat == 0 && a_probe == 0 && b_probe == 0 &&
                  a_values == 0 && b_values == 0 && a_activation == 0 && b_activation == 0 &&
                  a_select == 0 && b_select == 0 && a_act == 0 && b_act == 0 && a_out_valid == 0 && b_out_valid == 0 &&
                  a_out_index == 0 && b_out_index == 0 && a_out_sum == 0 && b_out_sum == 0 && a_chunk_last == 0 &&
                  b_chunk_last == 0 && a_first == 0 && b_first == 0 && a_last == 0 && b_last == 0 && a_free == 0 &&
                  b_free == 0 && a_free_odd == 0 && b_free_odd == 0 && a_order == 0 && b_order == 0 && a_range == 0 &&
                  b_range == 0);

  always @* begin
    // what leaves the pair: the port's ready, the row handshake, rows to the
    // accumulator, the vector release and the error events
    assert (a_s_ready == b_s_ready);
    assert (a_row_ready == b_row_ready);
    assert (a_out_valid == b_out_valid && a_out_index == b_out_index && a_out_sum == b_out_sum);
    assert (a_chunk_last == b_chunk_last && a_first == b_first && a_last == b_last);
    assert (a_free == b_free && a_free_odd == b_free_odd);
    assert (a_order == b_order && a_range == b_range);

    // inductive strengthening
    assert (a_skid == b_skid && a_beat_valid == b_beat_valid);
`ifdef BEAT_ALWAYS
    assert (a_beat == b_beat);
`else
    assert (!a_beat_valid || a_beat == b_beat);
`endif
    assert (a_probe == b_probe);

    // the activation byte differs only for operations that apply no product
    assert (a_values[15:0] == 16'd0 || a_select == b_select);
    assert (a_values[31:16] == 16'd0 || a_act == b_act);
    assert (a_values[47:32] == 16'd0 || a_activation == b_activation);

    // a value stays in the pipeline without its valid only while a reset flushes it
    assert (reset_age == 3'd0 || a_valids == 4'd0);
    assert (a_values[15:0] == 16'd0 || a_valids[0] || reset_age == 3'd1);
    assert (a_values[31:16] == 16'd0 || a_valids[1] || reset_age == 3'd1 || reset_age == 3'd2);
    assert (a_values[47:32] == 16'd0 || a_valids[2] || (reset_age != 3'd0 && reset_age <= 3'd3));
  end

`ifdef COVER
  always @* begin
    cover (a_beat_valid && a_values[15:0] != 16'd0);
    cover (a_out_valid && !a_beat_valid && b_beat != a_beat);
  end
`endif
endmodule
