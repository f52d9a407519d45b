// Table builder. A rebuild walks 512 steps {p, g, h}. Every even step reads
// codebook word {slot, g}, and each step feeds activations a[8p+4h .. 8p+4h+3]
// and the word's eight centroids to eight dot-product units. The even-j entries
// of a pair are parked in the low halves of the write register, and the step
// with h = 1 completes word {p, g} for all eight banks, so one write leaves
// every other cycle and the codebook port is free on odd steps.
module laiwu_builder (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // sequencer
  input  wire         rebuild_start,
  input  wire         rebuild_chunk_odd,
  input  wire         job_slot,
  output reg          rebuild_done,

  // codebook read port
  output wire         cb_read,
  output wire [5:0]   cb_addr,
  input  wire [255:0] cb_rdata,

  // activation read port
  output wire         act_odd,
  output wire [3:0]   act_word,
  input  wire [31:0]  act_data,

  // table write to the banks
  output reg          table_we,
  output reg  [7:0]   table_addr,
  output wire [255:0] table_wdata
);

  // issue counter, step = {p[2:0], g[4:0], h}
  reg       issue_active_q;
  reg [8:0] step_q;
  reg       vector_odd_q;

  always @(posedge clk) begin
    if (reset) begin
      issue_active_q <= 1'b0;
      step_q <= 9'd0;
    end else begin
      if (rebuild_start) begin
        issue_active_q <= 1'b1;
      end else if (step_q == 9'd511) begin
        issue_active_q <= 1'b0;
      end
      if (issue_active_q) begin
        step_q <= step_q + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rebuild_start) begin
      vector_odd_q <= rebuild_chunk_odd;
    end
  end

  assign cb_read = issue_active_q && !step_q[0];
  assign cb_addr = {job_slot, step_q[5:1]};

  // stage valid and half bits, stage 1 (operand load) to stage 5 (saturate)
  reg [5:1] stage_valid_q;
  reg [5:1] stage_half_q;
  reg [2:0] operand_pair_q;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 5'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[4:1], issue_active_q};
    end
  end

  always @(posedge clk) begin
    stage_half_q <= {stage_half_q[4:1], step_q[0]};
    operand_pair_q <= step_q[8:6];
  end

  assign act_odd = vector_odd_q;
  assign act_word = {operand_pair_q, stage_half_q[1]};

  // clock gates
  wire datapath_clk;
  wire centroid_clk;
  wire even_clk;
  wire odd_clk;

  laiwu_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (issue_active_q || (|stage_valid_q) || reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  laiwu_clock_gate u_centroid_gate (
    .clk         (clk),
    .enable      ((stage_valid_q[1] && !stage_half_q[1]) || reset),
    .test_enable (scan_en),
    .gated_clk   (centroid_clk)
  );

  laiwu_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((stage_valid_q[5] && !stage_half_q[5]) || reset),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  laiwu_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((stage_valid_q[5] && stage_half_q[5]) || reset),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // The macro's read data is valid only in the cycle after the read, so the
  // word is held here for both steps of the pair.
  reg [255:0] centroid_q;
  reg [31:0]  activation_q;

  always @(posedge centroid_clk) begin
    centroid_q <= cb_rdata;
  end

  always @(posedge datapath_clk) begin
    activation_q <= act_data;
  end

  // dot products and pair assembly
  reg [127:0] even_entry_q;
  reg [127:0] odd_entry_q;
  wire [127:0] entry;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      laiwu_dot4 u_dot4 (
        .clk        (datapath_clk),
        .activation (activation_q),
        .centroid   (centroid_q[32*b+31:32*b]),
        .entry      (entry[16*b+15:16*b])
      );

      assign table_wdata[32*b+15:32*b] = even_entry_q[16*b+15:16*b];
      assign table_wdata[32*b+31:32*b+16] = odd_entry_q[16*b+15:16*b];
    end
  endgenerate

  always @(posedge even_clk) begin
    even_entry_q <= entry;
  end

  always @(posedge odd_clk) begin
    odd_entry_q <= entry;
  end

  // table write and completion
  always @(posedge clk) begin
    if (reset) begin
      table_we <= 1'b0;
      table_addr <= 8'd0;
      rebuild_done <= 1'b0;
    end else begin
      table_we <= stage_valid_q[5] && stage_half_q[5];
      if (table_we) begin
        table_addr <= table_addr + 8'd1;
      end
      rebuild_done <= table_we && (table_addr == 8'hff);
    end
  end

endmodule
