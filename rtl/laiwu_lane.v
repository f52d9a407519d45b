// Lookup lane: holds two index rows and fetches their 16 table entries each
// through the crossbar, one request a cycle. A request serves the older row if
// it may request, else the younger, and goes to the first bank in rotation from
// (t + LANE) mod 8 that the row has pending indices in, lowest index first. The
// outcome comes back three cycles after the request leaves: a granted entry is
// added into the row's running sum, a lost index returns to pending.
module laiwu_lane #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         load,
  input  wire [127:0] load_indices,
  input  wire [7:0]   load_banks,
  input  wire         load_parity,
  output wire         row_free,

  input  wire         table_valid,
  input  wire         table_parity,
  input  wire [7:0]   bank_turn,

  output reg          request_valid,
  output reg  [2:0]   request_bank,
  output wire [7:0]   request_word,
  output wire         request_half,

  input  wire         entry_valid,
  input  wire [15:0]  entry,

  output wire         row_done,
  output wire [19:0]  row_sum,
  input  wire         row_take
);

  // The one-hot bank_turn marks t mod 8; this lane's preferred bank in the
  // next cycle sits TURN_OFFSET places further on.
  localparam TURN_OFFSET = 7 - LANE % 8;

  // row slots
  reg [127:0] slot0_indices;
  reg [127:0] slot1_indices;
  reg [1:0]   slot_valid;
  reg [1:0]   slot_parity;
  reg         older;
  reg [15:0]  pending0;
  reg [15:0]  pending1;
  reg [19:0]  sum0;
  reg [19:0]  sum1;

  // Banks that still hold pending indices of each slot, kept exactly in step
  // with the pending masks so that the bank choice starts from flops.
  reg [7:0]   work0;
  reg [7:0]   work1;

  // {young slot 1, young slot 0, old slot 1, old slot 0}, each set only while
  // that slot may request from the table in the banks
  reg [3:0]   role;

  // banks at or after this cycle's preferred bank
  reg [7:0]   upper;

  // request and its way through X2, M3 and X4
  reg         request_slot;
  reg [3:0]   request_k;
  reg         x2_valid;
  reg         x2_slot;
  reg [3:0]   x2_k;
  reg [2:0]   x2_bank;
  reg         m3_valid;
  reg         m3_slot;
  reg [3:0]   m3_k;
  reg [2:0]   m3_bank;
  reg         x4_valid;
  reg         x4_slot;
  reg [3:0]   x4_k;
  reg [2:0]   x4_bank;

  reg [127:0] match0;
  reg [127:0] match1;
  reg [3:0]   group_any;
  reg [31:0]  group_first;
  reg [15:0]  eligible0;
  reg [15:0]  eligible1;
  reg [15:0]  seen0;
  reg [15:0]  seen1;
  reg [3:0]   pick_k;
  reg [2:0]   pick_bank;
  reg [7:0]   start_next;
  reg [7:0]   upper_next;
  reg [4:0]   request_column;

  wire lane_clk;
  wire slot0_clk;
  wire slot1_clk;
  wire sum0_clk;
  wire sum1_clk;

  // slot control
  wire       load_slot = slot_valid[older] ? ~older : older;
  wire       load0 = load & ~load_slot;
  wire       load1 = load & load_slot;
  wire [1:0] valid_next = {load1, load0} | (slot_valid & ~({older, ~older} & {2{row_take}}));
  wire [1:0] parity_next = {load1 ? load_parity : slot_parity[1], load0 ? load_parity : slot_parity[0]};
  wire       older_next = older ^ row_take;
  wire [1:0] requestable_next = valid_next & {2{table_valid}} & ~(parity_next ^ {2{table_parity}});

  assign row_free = ~(slot_valid[0] & slot_valid[1]);

  // X4 outcome
  wire        x4_grant = x4_valid & entry_valid;
  wire        x4_loss = x4_valid & ~entry_valid;
  wire [15:0] loss_index = {15'd0, x4_loss} << x4_k;
  wire [7:0]  loss_bank = {7'd0, x4_loss} << x4_bank;

  // One adder per slot keeps x4_slot, which fans out across the lane, off the
  // add. The clock gates pick the slot that takes the entry.
  wire [19:0] entry_wide = {{4{entry[15]}}, entry};
  wire [19:0] entry_sum0 = sum0 + entry_wide;
  wire [19:0] entry_sum1 = sum1 + entry_wide;

  // clock gates
  laiwu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (reset | load | row_take | slot_valid[0] | slot_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  laiwu_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (reset | load0),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  laiwu_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (reset | load1),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  laiwu_clock_gate u_sum0_gate (
    .clk         (clk),
    .enable      (reset | load0 | (x4_grant & ~x4_slot)),
    .test_enable (scan_en),
    .gated_clk   (sum0_clk)
  );

  laiwu_clock_gate u_sum1_gate (
    .clk         (clk),
    .enable      (reset | load1 | (x4_grant & x4_slot)),
    .test_enable (scan_en),
    .gated_clk   (sum1_clk)
  );

  // pending indices by bank
  always @* begin : pending_by_bank
    integer b;
    integer k;

    for (b = 0; b < 8; b = b + 1) begin
      for (k = 0; k < 16; k = k + 1) begin
        match0[16*b + k] = pending0[k] & (slot0_indices[8*k +: 3] == b[2:0]);
        match1[16*b + k] = pending1[k] & (slot1_indices[8*k +: 3] == b[2:0]);
      end
    end
  end

  // bank choice: older row first, then rotation from the preferred bank
  wire [7:0]  old_work = (work0 & {8{role[0]}}) | (work1 & {8{role[1]}});
  wire [7:0]  young_work = (work0 & {8{role[2]}}) | (work1 & {8{role[3]}});
  wire [31:0] groups = {young_work & ~upper, young_work & upper, old_work & ~upper, old_work & upper};

  // Each group of eight banks is searched on its own and the first group with
  // work wins, which keeps the search two short trees deep.
  always @* begin : group_priority
    integer g;
    integer b;

    for (g = 0; g < 4; g = g + 1) begin
      group_any[g] = |groups[8*g +: 8];
      for (b = 0; b < 8; b = b + 1) begin
        group_first[8*g + b] = groups[8*g + b] & ~(|(groups[8*g +: 8] & ((8'd1 << b) - 8'd1)));
      end
    end
  end

  wire        pick_valid = |group_any;
  wire        pick_old = group_any[0] | group_any[1];
  wire        pick_slot = pick_old ? older : ~older;
  wire [7:0]  bank_pick = group_any[0] ? group_first[7:0] : group_any[1] ? group_first[15:8] : group_any[2] ? group_first[23:16] : group_first[31:24];

  // index choice: lowest pending index of the chosen slot in the chosen bank
  always @* begin : index_choice
    integer b;
    integer k;

    eligible0 = 16'd0;
    eligible1 = 16'd0;
    for (b = 0; b < 8; b = b + 1) begin
      eligible0 = eligible0 | (match0[16*b +: 16] & {16{bank_pick[b]}});
      eligible1 = eligible1 | (match1[16*b +: 16] & {16{bank_pick[b]}});
    end
    eligible0 = eligible0 & {16{~pick_slot}};
    eligible1 = eligible1 & {16{pick_slot}};
    for (k = 0; k < 16; k = k + 1) begin
      seen0[k] = |(eligible0 & ((16'd1 << k) - 16'd1));
      seen1[k] = |(eligible1 & ((16'd1 << k) - 16'd1));
    end
  end

  wire [15:0] pick0 = eligible0 & ~seen0;
  wire [15:0] pick1 = eligible1 & ~seen1;

  // A bank's work bit clears when its last pending index is picked.
  wire [7:0]  clear0 = bank_pick & {8{~(|(eligible0 & seen0))}} & {8{~pick_slot}};
  wire [7:0]  clear1 = bank_pick & {8{~(|(eligible1 & seen1))}} & {8{pick_slot}};

  always @* begin : request_encode
    integer b;
    integer k;

    pick_k = 4'd0;
    pick_bank = 3'd0;
    for (k = 0; k < 16; k = k + 1) begin
      pick_k = pick_k | ({4{pick0[k] | pick1[k]}} & k[3:0]);
    end
    for (b = 0; b < 8; b = b + 1) begin
      pick_bank = pick_bank | ({3{bank_pick[b]}} & b[2:0]);
    end
  end

  // next cycle's rotation
  always @* begin : rotation
    integer b;

    for (b = 0; b < 8; b = b + 1) begin
      start_next[b] = bank_turn[(b + TURN_OFFSET) % 8];
    end
    upper_next[0] = start_next[0];
    for (b = 1; b < 8; b = b + 1) begin
      upper_next[b] = upper_next[b-1] | start_next[b];
    end
  end

  // slot state
  always @(posedge lane_clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      older <= 1'b0;
      role <= 4'd0;
    end else begin
      slot_valid <= valid_next;
      older <= older_next;
      role <= {requestable_next[1] & ~older_next, requestable_next[0] & older_next, requestable_next[1] & older_next, requestable_next[0] & ~older_next};
    end
  end

  always @(posedge lane_clk) begin
    slot_parity <= parity_next;
    upper <= upper_next;
  end

  // pending masks and bank work
  always @(posedge lane_clk) begin
    if (load0) begin
      pending0 <= 16'hFFFF;
      work0 <= load_banks;
    end else begin
      pending0 <= (pending0 & ~pick0) | (loss_index & {16{~x4_slot}});
      work0 <= (work0 & ~clear0) | (loss_bank & {8{~x4_slot}});
    end
  end

  always @(posedge lane_clk) begin
    if (load1) begin
      pending1 <= 16'hFFFF;
      work1 <= load_banks;
    end else begin
      pending1 <= (pending1 & ~pick1) | (loss_index & {16{x4_slot}});
      work1 <= (work1 & ~clear1) | (loss_bank & {8{x4_slot}});
    end
  end

  // running sums, cleared by the load
  always @(posedge sum0_clk) begin
    sum0 <= entry_sum0 & {20{~load0}};
  end

  always @(posedge sum1_clk) begin
    sum1 <= entry_sum1 & {20{~load1}};
  end

  always @(posedge slot0_clk) begin
    slot0_indices <= load_indices;
  end

  always @(posedge slot1_clk) begin
    slot1_indices <= load_indices;
  end

  // request and its track through the crossbar
  always @(posedge lane_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      x2_valid <= 1'b0;
      m3_valid <= 1'b0;
      x4_valid <= 1'b0;
    end else begin
      request_valid <= pick_valid;
      x2_valid <= request_valid;
      m3_valid <= x2_valid;
      x4_valid <= m3_valid;
    end
  end

  always @(posedge lane_clk) begin
    request_slot <= pick_slot;
    request_k <= pick_k;
    request_bank <= pick_bank;
    x2_slot <= request_slot;
    x2_k <= request_k;
    x2_bank <= request_bank;
    m3_slot <= x2_slot;
    m3_k <= x2_k;
    m3_bank <= x2_bank;
    x4_slot <= m3_slot;
    x4_k <= m3_k;
    x4_bank <= m3_bank;
  end

  // The word is looked up from the registered index number on its way to the
  // crossbar, which keeps the lookup off the bank choice path. The slot cannot
  // be reloaded while its index is in flight.
  always @* begin : word_lookup
    integer k;

    request_column = 5'd0;
    for (k = 0; k < 16; k = k + 1) begin
      request_column = request_column | ({5{(request_k == k[3:0]) & ~request_slot}} & slot0_indices[8*k + 3 +: 5]);
      request_column = request_column | ({5{(request_k == k[3:0]) & request_slot}} & slot1_indices[8*k + 3 +: 5]);
    end
  end

  assign request_word = {request_k[3:1], request_column};
  assign request_half = request_k[0];

  // oldest row to completion
  wire [1:0] in_flight;

  assign in_flight[0] = (request_valid & ~request_slot) | (x2_valid & ~x2_slot) | (m3_valid & ~m3_slot) | (x4_valid & ~x4_slot);
  assign in_flight[1] = (request_valid & request_slot) | (x2_valid & x2_slot) | (m3_valid & m3_slot) | (x4_valid & x4_slot);
  assign row_done = older ? (slot_valid[1] & ~(|pending1) & ~in_flight[1]) : (slot_valid[0] & ~(|pending0) & ~in_flight[0]);
  assign row_sum = older ? sum1 : sum0;

  // checks
  always @(posedge clk) begin : checks
    integer b;

    if (!reset) begin
      // A grant meets its request in X4, three cycles after the request was
      // presented, and is in the running sum one cycle later. That is four
      // cycles against the limit of five.
      assert (!entry_valid || x4_valid);

      // load into a free slot only
      assert (!load || !slot_valid[load_slot]);

      // work bits follow the pending masks
      for (b = 0; b < 8; b = b + 1) begin
        assert (!slot_valid[0] || (work0[b] == |match0[16*b +: 16]));
        assert (!slot_valid[1] || (work1[b] == |match1[16*b +: 16]));
      end
    end
  end

endmodule
