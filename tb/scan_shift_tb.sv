// Scan shift through every chain of the laiwu_gemv netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH = 0;
  localparam int RANDOM = 1;
  localparam int TRAILER = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic index_tvalid = 1'b0;
  wire index_tready;
  logic [127:0] index_tdata = '0;
  logic index_tlast = 1'b0;
  logic act_tvalid = 1'b0;
  wire act_tready;
  logic [63:0] act_tdata = '0;
  logic [1:0] act_tuser = 2'b00;
  logic act_tlast = 1'b0;
  logic outlier_tvalid = 1'b0;
  wire outlier_tready;
  logic [63:0] outlier_tdata = '0;
  logic outlier_tlast = 1'b0;
  wire result_tvalid;
  logic result_tready = 1'b0;
  wire [127:0] result_tdata;
  wire result_tlast;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  laiwu_gemv dut (
    .clk(clk),
    .rst_n(rst_n),
    .index_tvalid(index_tvalid),
    .index_tready(index_tready),
    .index_tdata(index_tdata),
    .index_tlast(index_tlast),
    .act_tvalid(act_tvalid),
    .act_tready(act_tready),
    .act_tdata(act_tdata),
    .act_tuser(act_tuser),
    .act_tlast(act_tlast),
    .outlier_tvalid(outlier_tvalid),
    .outlier_tready(outlier_tready),
    .outlier_tdata(outlier_tdata),
    .outlier_tlast(outlier_tlast),
    .result_tvalid(result_tvalid),
    .result_tready(result_tready),
    .result_tdata(result_tdata),
    .result_tlast(result_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain settings from the netlist
  real period_ns = 10.0;
  int unsigned seed = 1;
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_reg_clk [CHAINS];
  bit known [CHAINS];
  int longest = 0;
  int pattern_bits;

  // shift state per chain
  bit sent [CHAINS][$];
  int strobes [CHAINS];
  int checked [CHAINS][2];
  int mismatches [CHAINS][2];
  int first_mismatch [CHAINS];
  int unsigned random_state [CHAINS];
  int done_chains = 0;

  function automatic int pattern_of(int position);
    if (position < pattern_bits)
      return FLUSH;
    if (position < 2 * pattern_bits)
      return RANDOM;
    return TRAILER;
  endfunction

  function automatic bit next_bit(int chain, int position);
    int unsigned state;
    if (pattern_of(position) == FLUSH)
      return position[1];
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[31];
  endfunction

  // Strobe scan_out, then drive the next scan_in bit. Both happen on the
  // falling edge of the chain's own clock, half a period from the capture.
  function automatic void shift_step(int chain);
    int position;
    bit expected;
    if (!known[chain])
      return;
    position = strobes[chain] - length[chain];
    if (position >= 0 && pattern_of(position) != TRAILER) begin
      expected = sent[chain][position] ^ invert[chain];
      checked[chain][pattern_of(position)]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain][FLUSH] + mismatches[chain][RANDOM] == 0)
          first_mismatch[chain] = position;
        mismatches[chain][pattern_of(position)]++;
      end
    end
    if (position == 2 * pattern_bits - 1)
      done_chains++;
    sent[chain].push_back(next_bit(chain, strobes[chain]));
    scan_in[chain] = sent[chain][strobes[chain]];
    strobes[chain]++;
  endfunction

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!on_reg_clk[chain])
        shift_step(chain);

  always @(negedge reg_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_reg_clk[chain])
        shift_step(chain);

  // clocks, reg_clk a quarter period behind clk
  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(period_ns * 0.75);
    forever begin
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      reg_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // run
  initial begin
    bit fail;
    string name;
    int ready;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      known[chain] = 1'b1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      else
        known[chain] = 1'b0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value[0];
      else
        known[chain] = 1'b0;
      if ($value$plusargs($sformatf("reg_clk%0d=%%d", chain), value))
        on_reg_clk[chain] = value[0];
      else
        known[chain] = 1'b0;
      if (known[chain] && length[chain] < 1)
        known[chain] = 1'b0;
      if (known[chain] && length[chain] > longest)
        longest = length[chain];
      random_state[chain] = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (chain * 32'hC2B2AE35);
      if (random_state[chain] == 0)
        random_state[chain] = 1;
      first_mismatch[chain] = -1;
    end

    // Each pattern is longer than the longest chain by a few words, so
    // every flop holds bits of both patterns before they reach scan_out.
    pattern_bits = longest + 64;
    ready = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (known[chain])
        ready++;

    wait (done_chains == ready);
    #(period_ns);

    fail = (ready != CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = on_reg_clk[chain] ? "reg_clk" : "clk";
      if (!known[chain]) begin
        $display("chain %0d: FAIL, no length, polarity or clock given", chain);
        continue;
      end
      if (mismatches[chain][FLUSH] + mismatches[chain][RANDOM] == 0 &&
          checked[chain][FLUSH] == pattern_bits && checked[chain][RANDOM] == pattern_bits) begin
        $display("chain %0d: PASS, %0d flops on %s, flush %0d/%0d and random %0d/%0d bits after %0d shifts",
                 chain, length[chain], name, checked[chain][FLUSH], pattern_bits,
                 checked[chain][RANDOM], pattern_bits, length[chain]);
      end else begin
        fail = 1'b1;
        $display("chain %0d: FAIL, %0d flops on %s, flush %0d and random %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], name, mismatches[chain][FLUSH], mismatches[chain][RANDOM],
                 pattern_bits, first_mismatch[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d bits a pattern, %0.1f us simulated", CHAINS, pattern_bits, $realtime / 1000.0);
    if (fail)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(period_ns * 40000.0);
    $display("SCAN SHIFT FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
