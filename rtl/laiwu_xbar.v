// Allocator and crossbar between the lanes and the eight table banks. Requests
// are registered beside the banks (R1); each bank then grants one requesting
// lane round robin and reads the winner's word (X2). Every lane that asked the
// same bank for that word is served by the one read, and its half of the word
// is registered for the trip back to the lane (M3). The one-hot bank_turn
// advances every cycle and sets the lanes' bank rotation.
module laiwu_xbar #(
  parameter LANES = 16
) (
  input  wire                clk,
  input  wire                reset,

  output reg  [7:0]          bank_turn,

  input  wire [LANES-1:0]    request_valid,
  input  wire [3*LANES-1:0]  request_bank,
  input  wire [8*LANES-1:0]  request_word,
  input  wire [LANES-1:0]    request_half,

  output reg  [7:0]          read_enable,
  output reg  [63:0]         read_addr,
  input  wire [255:0]        read_data,

  output reg  [LANES-1:0]    entry_valid,
  output reg  [16*LANES-1:0] entry,

  output reg  [4:0]          grant_count
);

  // R1: requests beside the banks
  reg [LANES-1:0]   r1_valid;
  reg [3*LANES-1:0] r1_bank;
  reg [8*LANES-1:0] r1_word;
  reg [LANES-1:0]   r1_half;

  // X2: per bank, lanes after the last winner come first
  reg [8*LANES-1:0] priority_mask;
  reg [8*LANES-1:0] priority_next;
  reg [LANES-1:0]   bank_request;
  reg [LANES-1:0]   masked_request;
  reg [LANES-1:0]   request_seen;
  reg [LANES-1:0]   masked_seen;
  reg [LANES-1:0]   grant;
  reg [7:0]         winner_word;

  // M3: requests and winners one cycle on
  reg [LANES-1:0]   m3_valid;
  reg [3*LANES-1:0] m3_bank;
  reg [8*LANES-1:0] m3_word;
  reg [LANES-1:0]   m3_half;
  reg [63:0]        m3_winner;
  reg [7:0]         lane_winner;
  reg [LANES-1:0]   served;
  reg [16*LANES-1:0] served_entry;
  reg [4:0]         served_count;

  // bank rotation
  always @(posedge clk) begin
    if (reset) begin
      bank_turn <= 8'd1;
    end else begin
      bank_turn <= {bank_turn[6:0], bank_turn[7]};
    end
  end

  // R1
  always @(posedge clk) begin
    if (reset) begin
      r1_valid <= {LANES{1'b0}};
    end else begin
      r1_valid <= request_valid;
    end
  end

  always @(posedge clk) begin
    r1_bank <= request_bank;
    r1_word <= request_word;
    r1_half <= request_half;
  end

  // X2: round-robin grant and the winner's word to the bank
  always @* begin : arbitration
    integer b;
    integer l;

    for (b = 0; b < 8; b = b + 1) begin
      for (l = 0; l < LANES; l = l + 1) begin
        bank_request[l] = r1_valid[l] & (r1_bank[3*l +: 3] == b[2:0]);
      end
      masked_request = bank_request & priority_mask[LANES*b +: LANES];
      request_seen[0] = 1'b0;
      masked_seen[0] = 1'b0;
      for (l = 1; l < LANES; l = l + 1) begin
        request_seen[l] = request_seen[l-1] | bank_request[l-1];
        masked_seen[l] = masked_seen[l-1] | masked_request[l-1];
      end
      // The lanes after the winner are those with a request below them in
      // the searched vector, so the next mask is that vector's seen flags.
      if (|masked_request) begin
        grant = masked_request & ~masked_seen;
        priority_next[LANES*b +: LANES] = masked_seen;
      end else begin
        grant = bank_request & ~request_seen;
        priority_next[LANES*b +: LANES] = request_seen;
      end
      winner_word = 8'd0;
      for (l = 0; l < LANES; l = l + 1) begin
        winner_word = winner_word | (r1_word[8*l +: 8] & {8{grant[l]}});
      end
      read_enable[b] = |bank_request;
      read_addr[8*b +: 8] = winner_word;
    end
  end

  always @(posedge clk) begin : priority_update
    integer b;

    if (reset) begin
      priority_mask <= {8*LANES{1'b0}};
    end else begin
      for (b = 0; b < 8; b = b + 1) begin
        if (read_enable[b]) begin
          priority_mask[LANES*b +: LANES] <= priority_next[LANES*b +: LANES];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      m3_valid <= {LANES{1'b0}};
    end else begin
      m3_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    m3_bank <= r1_bank;
    m3_word <= r1_word;
    m3_half <= r1_half;
    m3_winner <= read_addr;
  end

  // M3: merge compare against the bank's winner, then the served lane's
  // half-word from the read data
  always @* begin : merge_compare
    integer l;
    integer b;
    integer h;

    for (l = 0; l < LANES; l = l + 1) begin
      lane_winner = 8'd0;
      for (b = 0; b < 8; b = b + 1) begin
        lane_winner = lane_winner | (m3_winner[8*b +: 8] & {8{m3_bank[3*l +: 3] == b[2:0]}});
      end
      served[l] = m3_valid[l] & (m3_word[8*l +: 8] == lane_winner);
      served_entry[16*l +: 16] = 16'd0;
      for (h = 0; h < 16; h = h + 1) begin
        served_entry[16*l +: 16] = served_entry[16*l +: 16] | (read_data[16*h +: 16] & {16{{m3_bank[3*l +: 3], m3_half[l]} == h[3:0]}});
      end
      served_entry[16*l +: 16] = served_entry[16*l +: 16] & {16{served[l]}};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {LANES{1'b0}};
    end else begin
      entry_valid <= served;
    end
  end

  // An entry is zero unless its lane was served.
  always @(posedge clk) begin
    entry <= served_entry;
  end

  // The grant count is taken from the registered served flags, which keeps it
  // off the merge compare path. It reaches the sequencer two cycles after the
  // read data.
  always @* begin : grant_total
    integer l;

    served_count = 5'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      served_count = served_count + {4'd0, entry_valid[l]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      grant_count <= 5'd0;
    end else begin
      grant_count <= served_count;
    end
  end

endmodule
