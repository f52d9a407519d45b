// Activation buffer with the TUSER decode of the activation and codebook
// stream. Activation beats fill two 64-byte vectors in chunk order (chunk n
// into vector n mod 2) while the job still expects vectors and the target
// vector is free. Codebook beats pass to the codebook store, and reserved
// beats are dropped. Each 8-byte slot of a vector sits behind its own clock
// gate, so a beat clocks only the 64 flops it writes.
module laiwu_act_buf (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // sequencer
  input  wire        job_start,
  input  wire [15:0] job_chunks,
  input  wire        rebuild_start,
  input  wire        rebuild_chunk_odd,
  output wire [1:0]  vector_full,

  // stream from u_act_in
  input  wire        beat_valid,
  output reg         beat_ready,
  input  wire [63:0] beat_data,
  input  wire [1:0]  beat_user,
  input  wire        beat_last,

  // codebook beats to u_codebook
  output wire        cb_beat_valid,
  input  wire        cb_beat_ready,
  output wire [63:0] cb_beat_data,
  output wire        cb_beat_slot,
  output wire        cb_beat_last,

  // release from u_outlier
  input  wire        vector_free,
  input  wire        vector_free_odd,

  // builder read port
  input  wire        builder_odd,
  input  wire [3:0]  builder_word,
  output wire [31:0] builder_data,

  // outlier read port, answered two cycles later
  input  wire        outlier_odd,
  input  wire [5:0]  outlier_col,
  output reg  [7:0]  outlier_act,

  // errors
  output reg         err_tuser_reserved,
  output reg         err_act_tlast
);

  // fill state
  reg [15:0] vectors_left_q;
  reg        fill_odd_q;
  reg [2:0]  fill_beat_q;
  reg [1:0]  full_q;
  reg [1:0]  unbuilt_q;

  wire vector_open = (vectors_left_q != 16'd0) && !full_q[fill_odd_q];
  wire activation_beat = beat_user == 2'b00;
  wire activation_write = beat_valid && activation_beat && vector_open;
  wire vector_complete = activation_write && (fill_beat_q == 3'd7);

  // TUSER decode
  always @* begin
    case (beat_user)
      2'b00: beat_ready = vector_open;
      2'b01: beat_ready = 1'b1;
      default: beat_ready = cb_beat_ready;
    endcase
  end

  assign cb_beat_valid = beat_valid && beat_user[1];
  assign cb_beat_data = beat_data;
  assign cb_beat_slot = beat_user[0];
  assign cb_beat_last = beat_last;

  always @(posedge clk) begin
    if (reset) begin
      vectors_left_q <= 16'd0;
      fill_odd_q <= 1'b0;
      fill_beat_q <= 3'd0;
      full_q <= 2'b00;
      unbuilt_q <= 2'b00;
    end else begin
      if (job_start) begin
        vectors_left_q <= job_chunks;
        fill_odd_q <= 1'b0;
      end else if (vector_complete) begin
        vectors_left_q <= vectors_left_q - 16'd1;
        fill_odd_q <= !fill_odd_q;
      end
      if (activation_write) begin
        fill_beat_q <= fill_beat_q + 3'd1;
      end
      if (vector_complete && !fill_odd_q) begin
        full_q[0] <= 1'b1;
      end else if (vector_free && !vector_free_odd) begin
        full_q[0] <= 1'b0;
      end
      if (vector_complete && fill_odd_q) begin
        full_q[1] <= 1'b1;
      end else if (vector_free && vector_free_odd) begin
        full_q[1] <= 1'b0;
      end
      if (vector_complete && !fill_odd_q) begin
        unbuilt_q[0] <= 1'b1;
      end else if (rebuild_start && !rebuild_chunk_odd) begin
        unbuilt_q[0] <= 1'b0;
      end
      if (vector_complete && fill_odd_q) begin
        unbuilt_q[1] <= 1'b1;
      end else if (rebuild_start && rebuild_chunk_odd) begin
        unbuilt_q[1] <= 1'b0;
      end
    end
  end

  // A vector stays allocated until its chunk's last row has left the outlier
  // unit, which can be after the next chunk's table is built when the outlier
  // stream lags. The sequencer therefore sees only vectors that no rebuild has
  // used yet, so it never rebuilds chunk c from chunk c-2's vector.
  assign vector_full = unbuilt_q;

  // errors
  always @(posedge clk) begin
    if (reset) begin
      err_tuser_reserved <= 1'b0;
      err_act_tlast <= 1'b0;
    end else begin
      err_tuser_reserved <= beat_valid && (beat_user == 2'b01);
      err_act_tlast <= activation_write && (beat_last != (fill_beat_q == 3'd7));
    end
  end

  // vector storage, vector v beat b in bits [512v+64b+63 : 512v+64b]
  wire [1023:0] vectors;

  genvar v;
  genvar b;
  generate
    for (v = 0; v < 2; v = v + 1) begin : g_vector
      for (b = 0; b < 8; b = b + 1) begin : g_slot
        wire slot_clk;
        reg [63:0] slot_q;

        laiwu_clock_gate u_gate (
          .clk         (clk),
          .enable      ((activation_write && (fill_odd_q == v) && (fill_beat_q == b)) || reset),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          slot_q <= beat_data;
        end

        assign vectors[512*v+64*b+63:512*v+64*b] = slot_q;
      end
    end
  endgenerate

  // read ports
  assign builder_data = vectors[{builder_odd, builder_word, 5'd0} +: 32];

  // The outlier unit sits at the far end of the strip, so its column is
  // registered here before it selects one of 128 bytes.
  reg [6:0] outlier_select;

  always @(posedge clk) begin
    outlier_select <= {outlier_odd, outlier_col};
    outlier_act <= vectors[{outlier_select, 3'd0} +: 8];
  end

endmodule
