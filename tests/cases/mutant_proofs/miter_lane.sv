// One lane against the same lane without reset in one slot gate's enable
module miter_lane #(
  parameter LANE = 3,
  parameter SLOT = 0
) (
  input wire         clk,
  input wire         reset,
  input wire         load,
  input wire [127:0] load_indices,
  input wire         load_parity,
  input wire         table_valid,
  input wire         table_parity,
  input wire [7:0]   bank_turn,
  input wire         entry_valid,
  input wire [15:0]  entry,
  input wire         row_take
);
  reg [7:0] load_banks;
  always @* begin : banks
    integer k;
    load_banks = 8'd0;
    for (k = 0; k < 16; k = k + 1)
      load_banks[load_indices[8*k +: 3]] = 1'b1;
  end

  wire a_row_free, b_row_free, a_request_valid, b_request_valid, a_request_half, b_request_half, a_row_done, b_row_done;
  wire [2:0] a_request_bank, b_request_bank;
  wire [7:0] a_request_word, b_request_word;
  wire [19:0] a_row_sum, b_row_sum;
  wire [127:0] a_slot0, a_slot1, b_slot0, b_slot1;
  wire [1:0] a_valid, b_valid;
  wire [3:0] a_role, b_role;
  wire a_request_slot, b_request_slot;
  wire a_older, b_older;
  wire [511:0] a_probe, b_probe;

  lane_a #(.LANE(LANE)) u_a (
    .clk(clk), .reset(reset), .scan_en(1'b0), .load(load), .load_indices(load_indices), .load_banks(load_banks),
    .load_parity(load_parity), .row_free(a_row_free), .table_valid(table_valid), .table_parity(table_parity),
    .bank_turn(bank_turn), .request_valid(a_request_valid), .request_bank(a_request_bank), .request_word(a_request_word),
    .request_half(a_request_half), .entry_valid(entry_valid), .entry(entry), .row_done(a_row_done), .row_sum(a_row_sum),
    .row_take(row_take), .probe_slot0(a_slot0), .probe_slot1(a_slot1), .probe_valid(a_valid), .probe_role(a_role),
    .probe_request_slot(a_request_slot), .probe_older(a_older), .probe(a_probe));

  generate
    if (SLOT == 0) begin : g_mutant
      lane_b0 #(.LANE(LANE)) u_b (
        .clk(clk), .reset(reset), .scan_en(1'b0), .load(load), .load_indices(load_indices), .load_banks(load_banks),
        .load_parity(load_parity), .row_free(b_row_free), .table_valid(table_valid), .table_parity(table_parity),
        .bank_turn(bank_turn), .request_valid(b_request_valid), .request_bank(b_request_bank), .request_word(b_request_word),
        .request_half(b_request_half), .entry_valid(entry_valid), .entry(entry), .row_done(b_row_done), .row_sum(b_row_sum),
        .row_take(row_take), .probe_slot0(b_slot0), .probe_slot1(b_slot1), .probe_valid(b_valid), .probe_role(b_role),
        .probe_request_slot(b_request_slot), .probe_older(b_older), .probe(b_probe));
    end else begin : g_mutant
      lane_b1 #(.LANE(LANE)) u_b (
        .clk(clk), .reset(reset), .scan_en(1'b0), .load(load), .load_indices(load_indices), .load_banks(load_banks),
        .load_parity(load_parity), .row_free(b_row_free), .table_valid(table_valid), .table_parity(table_parity),
        .bank_turn(bank_turn), .request_valid(b_request_valid), .request_bank(b_request_bank), .request_word(b_request_word),
        .request_half(b_request_half), .entry_valid(entry_valid), .entry(entry), .row_done(b_row_done), .row_sum(b_row_sum),
        .row_take(row_take), .probe_slot0(b_slot0), .probe_slot1(b_slot1), .probe_valid(b_valid), .probe_role(b_role),
        .probe_request_slot(b_request_slot), .probe_older(b_older), .probe(b_probe));
    end
  endgenerate

  wire [127:0] a_own = SLOT ? a_slot1 : a_slot0;
  wire [127:0] b_own = SLOT ? b_slot1 : b_slot0;
  wire [127:0] a_other = SLOT ? a_slot0 : a_slot1;
  wire [127:0] b_other = SLOT ? b_slot0 : b_slot1;
  // The mutated slot's roles are role[SLOT] (old) and role[SLOT + 2] (young),
  // and an old role must belong to the slot that older names.
  wire own_role = a_role[SLOT] | a_role[SLOT + 2];
  wire roles_follow_older = !(a_role[0] && a_older) && !(a_role[1] && !a_older) &&
                            !(a_role[2] && !a_older) && !(a_role[3] && a_older);

  // dispatch and completion as the design has them
  always @* begin
    assume (!load || a_row_free);
    assume (!row_take || a_row_done);
  end

  // any power-up state, the same in both
  initial assume (a_probe == b_probe && a_slot0 == b_slot0 && a_slot1 == b_slot1);

  always @* begin
    // ports, every cycle, and the word whenever a request is presented
    assert (a_row_free == b_row_free);
    assert (a_request_valid == b_request_valid);
    assert (a_request_bank == b_request_bank);
    assert (a_request_half == b_request_half);
`ifdef WORD_ALWAYS
    assert (a_request_word == b_request_word);
`else
    assert (!a_request_valid || a_request_word == b_request_word);
`endif
    assert (a_row_done == b_row_done);
    assert (a_row_sum == b_row_sum);

    // inductive strengthening: only the mutated slot's indices differ, and
    // only while that slot is empty, has no role and no request presented
    assert (a_probe == b_probe && a_other == b_other);
    assert (a_own == b_own ||
            (!a_valid[SLOT] && !own_role && !(a_request_valid && a_request_slot == SLOT) && roles_follow_older));
  end

`ifdef COVER
  always @* begin
    cover (a_own != b_own);
    cover (a_own != b_own && load);
    cover (a_request_valid && a_request_slot == SLOT && a_row_done == 0 && a_valid == 2'b11);
  end
`endif
endmodule
