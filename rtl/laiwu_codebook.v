// Codebook store with two slots of 32 words of eight centroids in one 64x256
// macro. Codebook beats are counted over a 128-beat load. The first three
// beats of a word wait in the assembly register, and the fourth goes straight
// to the macro together with them. The builder reads only on even cycles, so
// a word-completing beat waits at most one cycle for the port.
module laiwu_codebook (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // sequencer
  input  wire         job_active,
  input  wire         job_slot,

  // codebook beats from u_act_buf
  input  wire         beat_valid,
  output wire         beat_ready,
  input  wire [63:0]  beat_data,
  input  wire         beat_slot,
  input  wire         beat_last,

  // builder read port
  input  wire         cb_read,
  input  wire [5:0]   cb_addr,
  output wire [255:0] cb_rdata,

  // errors
  output reg          err_cb_slot_active,
  output reg          err_cb_tlast
);

  reg [6:0] beat_count_q;

  wire beat_drop = job_active && (beat_slot == job_slot);
  wire beat_take = beat_valid && beat_ready && !beat_drop;
  wire word_write = beat_take && (beat_count_q[1:0] == 2'b11);

  assign beat_ready = !(cb_read && (beat_count_q[1:0] == 2'b11));

  // beat counter
  always @(posedge clk) begin
    if (reset) begin
      beat_count_q <= 7'd0;
    end else if (beat_take) begin
      if (beat_last) begin
        beat_count_q <= 7'd0;
      end else begin
        beat_count_q <= beat_count_q + 7'd1;
      end
    end
  end

  // errors
  always @(posedge clk) begin
    if (reset) begin
      err_cb_slot_active <= 1'b0;
      err_cb_tlast <= 1'b0;
    end else begin
      err_cb_slot_active <= beat_valid && beat_ready && beat_drop;
      err_cb_tlast <= beat_take && (beat_last != (beat_count_q == 7'd127));
    end
  end

  // assembly of beats 0 to 2 of a word
  wire [191:0] assembly;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_assembly
      wire lane_clk;
      reg [63:0] lane_q;

      laiwu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((beat_take && (beat_count_q[1:0] == k)) || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        lane_q <= beat_data;
      end

      assign assembly[64*k+63:64*k] = lane_q;
    end
  endgenerate

  // macro port, builder reads and completed words
  laiwu_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (cb_read || word_write),
    .we    (word_write),
    .addr  (word_write ? {beat_slot, beat_count_q[6:2]} : cb_addr),
    .wdata ({beat_data, assembly}),
    .rdata (cb_rdata)
  );

endmodule
