// Scan shift and one capture through every chain of the laiwu_gemv netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH = 0;
  localparam int RANDOM = 1;
  localparam int CAPTURE = 2;
  localparam int TRAILER = 3;

  // scan_en protocol of the functional constraints
  // Their flow-only exceptions give scan_en 12 core periods to the next edge
  // and check its hold at the launch edge, counted from the clock's mean
  // arrival at the registers (about 400 ps after the port). A change must
  // therefore also come one core period or more after the last rising edge
  // of either clock.
  localparam real CORE_PERIOD_NS = 0.833;
  localparam real SCAN_EN_SETUP_NS = 12 * CORE_PERIOD_NS;
  localparam real SCAN_EN_HOLD_NS = CORE_PERIOD_NS;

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
  logic scan_en = 1'b0;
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
  int capture_shift;
  int captured [CHAINS];
  int capture_changed [CHAINS];

  // clock control
  int tick = 0;
  bit clk_run = 1'b0;
  bit reg_clk_run = 1'b0;
  bit capturing = 1'b0;

  function automatic int pattern_of(int position);
    if (position < pattern_bits)
      return FLUSH;
    if (position < pattern_bits + longest)
      return CAPTURE;
    if (position < 2 * pattern_bits + longest)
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
    if (position >= 0 && (pattern_of(position) == FLUSH || pattern_of(position) == RANDOM)) begin
      expected = sent[chain][position] ^ invert[chain];
      checked[chain][pattern_of(position)]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain][FLUSH] + mismatches[chain][RANDOM] == 0)
          first_mismatch[chain] = position;
        mismatches[chain][pattern_of(position)]++;
      end
    end
    // Bits the capture wrote. Had scan_en not reached the flops, the capture
    // edge would have shifted instead and left the next bit sent here.
    if (position >= capture_shift - length[chain] && position < capture_shift - 1) begin
      captured[chain]++;
      if (scan_out[chain] !== (sent[chain][position + 1] ^ invert[chain]))
        capture_changed[chain]++;
    end
    if (position == 2 * pattern_bits + longest - 1)
      done_chains++;
    sent[chain].push_back(next_bit(chain, strobes[chain]));
    scan_in[chain] = sent[chain][strobes[chain]];
    strobes[chain]++;
  endfunction

  always @(negedge clk)
    if (!capturing)
      for (int chain = 0; chain < CHAINS; chain++)
        if (!on_reg_clk[chain])
          shift_step(chain);

  always @(negedge reg_clk)
    if (!capturing)
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_reg_clk[chain])
          shift_step(chain);

  // clocks, reg_clk a quarter period behind clk
  // Ticks are quarter periods. clk falls on tick 4n and rises on 4n+2,
  // reg_clk falls on 4n+1 and rises on 4n+3. A clock whose run bit is low
  // skips its rising edges.
  initial
    forever begin
      #(period_ns / 4.0);
      tick++;
      case (tick % 4)
        0: clk = 1'b0;
        1: reg_clk = 1'b0;
        2: clk = clk_run;
        3: reg_clk = reg_clk_run;
      endcase
    end

  // Half a tick after the given one, clear of every clock edge
  task automatic at_tick(int count);
    wait (tick >= count);
    #(period_ns / 8.0);
  endtask

  // Test mode entry
  // scan_en rises half a tick into the run and the clocks start once it has
  // settled. Returns the idle periods ahead of the first shift.
  task automatic enter_shift(output int idle_periods);
    real quarter = period_ns / 4.0;
    idle_periods = 0;
    while ((4 * idle_periods + 1.5) * quarter < SCAN_EN_SETUP_NS)
      idle_periods++;
    #(quarter / 2.0);
    scan_en = 1'b1;
    at_tick(4 * idle_periods);
    clk_run = 1'b1;
    reg_clk_run = 1'b1;
  endtask

  // Capture window
  // When the clock falls at the end of the given period both clocks stop,
  // scan_en falls, one capture edge of each clock follows, scan_en rises and
  // shifting resumes. The idle periods keep every scan_en change
  // SCAN_EN_SETUP_NS ahead of the next rising edge. The offset plusarg moves
  // both changes, so that a case can break the protocol on purpose.
  real scan_en_offset_ns = 0.0;

  task automatic capture_window(int period);
    int start = 4 * period;
    int entry_periods = 1;
    int exit_periods = 1;
    real quarter = period_ns / 4.0;
    while ((4 * entry_periods + 0.5) * quarter < SCAN_EN_SETUP_NS)
      entry_periods++;
    while ((4 * exit_periods - 3.5) * quarter < SCAN_EN_SETUP_NS)
      exit_periods++;
    fork
      begin
        #((start + 1.5) * quarter + scan_en_offset_ns - $realtime);
        scan_en = 1'b0;
        #((start + 4 * entry_periods + 5.5) * quarter + scan_en_offset_ns - $realtime);
        scan_en = 1'b1;
      end
    join_none
    at_tick(start);
    clk_run = 1'b0;
    reg_clk_run = 1'b0;
    at_tick(start + 1);
    capturing = 1'b1;
    at_tick(start + 4 * entry_periods);
    clk_run = 1'b1;
    reg_clk_run = 1'b1;
    at_tick(start + 4 * entry_periods + 3);
    clk_run = 1'b0;
    reg_clk_run = 1'b0;
    at_tick(start + 4 * entry_periods + 5);
    capturing = 1'b0;
    at_tick(start + 4 * (entry_periods + exit_periods));
    clk_run = 1'b1;
    reg_clk_run = 1'b1;
  endtask

  // scan_en checks
  // Every change is timed against the next rising edge of each clock and
  // the last one before it, at the ports.
  realtime scan_en_changed = 0.0;
  realtime last_clk_edge = -1.0e6;
  realtime last_reg_clk_edge = -1.0e6;
  bit clk_pending = 1'b0;
  bit reg_clk_pending = 1'b0;
  int scan_en_changes = 0;
  int scan_en_checks = 0;
  int scan_en_errors = 0;
  real scan_en_setup_least = 1.0e6;
  real scan_en_hold_least = 1.0e6;

  function automatic void check_hold(string clock, realtime edge_time);
    real gap = $realtime - edge_time;
    if (gap < scan_en_hold_least)
      scan_en_hold_least = gap;
    if (gap < SCAN_EN_HOLD_NS) begin
      scan_en_errors++;
      $display("scan_en: FAIL, change at %0.3f ns is %0.3f ns after the %s edge at %0.3f ns, inside the %0.3f ns hold window",
               $realtime, gap, clock, edge_time, SCAN_EN_HOLD_NS);
    end
  endfunction

  function automatic void check_setup(string clock);
    real gap = $realtime - scan_en_changed;
    scan_en_checks++;
    if (gap < scan_en_setup_least)
      scan_en_setup_least = gap;
    if (gap < SCAN_EN_SETUP_NS) begin
      scan_en_errors++;
      $display("scan_en: FAIL, change at %0.3f ns is %0.3f ns before the %s edge at %0.3f ns, under 12 core periods (%0.3f ns)",
               scan_en_changed, gap, clock, $realtime, SCAN_EN_SETUP_NS);
    end
  endfunction

  // The initial value can wake this block without a change, so the last
  // value is compared first.
  logic scan_en_last = 1'b0;

  always @(scan_en)
    if (scan_en !== scan_en_last) begin
      scan_en_last = scan_en;
      scan_en_changes++;
      check_hold("clk", last_clk_edge);
      check_hold("reg_clk", last_reg_clk_edge);
      scan_en_changed = $realtime;
      clk_pending = 1'b1;
      reg_clk_pending = 1'b1;
    end

  always @(posedge clk) begin
    if (clk_pending)
      check_setup("clk");
    clk_pending = 1'b0;
    last_clk_edge = $realtime;
  end

  always @(posedge reg_clk) begin
    if (reg_clk_pending)
      check_setup("reg_clk");
    reg_clk_pending = 1'b0;
    last_reg_clk_edge = $realtime;
  end

  // run
  initial begin
    bit fail;
    string name;
    int ready;
    int idle_periods;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_en_offset_ns=%f", scan_en_offset_ns));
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
    // The capture lands between them, after the flush pattern has left
    // every chain. What the chains hold then is lost to the capture.
    pattern_bits = longest + 64;
    capture_shift = pattern_bits + longest + 1;
    ready = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (known[chain])
        ready++;

    enter_shift(idle_periods);
    if (ready > 0)
      capture_window(idle_periods + capture_shift);
    wait (done_chains == ready);
    #(period_ns);

    fail = (ready != CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = on_reg_clk[chain] ? "reg_clk" : "clk";
      if (!known[chain]) begin
        $display("chain %0d: FAIL, no length, polarity or clock given", chain);
        continue;
      end
      if (length[chain] > 1 && capture_changed[chain] == 0) begin
        fail = 1'b1;
        $display("chain %0d: FAIL, %0d flops on %s, all %0d bits unloaded after the capture are what a shift would leave, so scan_en did not switch the chain",
                 chain, length[chain], name, captured[chain]);
      end else if (mismatches[chain][FLUSH] + mismatches[chain][RANDOM] == 0 &&
          checked[chain][FLUSH] == pattern_bits && checked[chain][RANDOM] == pattern_bits) begin
        $display("chain %0d: PASS, %0d flops on %s, flush %0d/%0d and random %0d/%0d bits after %0d shifts, capture changed %0d of %0d bits",
                 chain, length[chain], name, checked[chain][FLUSH], pattern_bits,
                 checked[chain][RANDOM], pattern_bits, length[chain], capture_changed[chain], captured[chain]);
      end else begin
        fail = 1'b1;
        $display("chain %0d: FAIL, %0d flops on %s, flush %0d and random %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], name, mismatches[chain][FLUSH], mismatches[chain][RANDOM],
                 pattern_bits, first_mismatch[chain]);
      end
    end
    // Entry and capture window, each change timed against both clocks
    if (scan_en_errors == 0 && scan_en_checks == 6) begin
      $display("scan_en: PASS, %0d changes, each at least %0.3f ns before the next clock edge and %0.3f ns after the last (limits %0.3f and %0.3f ns)",
               scan_en_changes, scan_en_setup_least, scan_en_hold_least, SCAN_EN_SETUP_NS, SCAN_EN_HOLD_NS);
    end else begin
      fail = 1'b1;
      $display("scan_en: FAIL, %0d changes, %0d of 6 edge checks made, %0d errors", scan_en_changes, scan_en_checks, scan_en_errors);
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
