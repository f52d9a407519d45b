// Self-checking top-level testbench of laiwu_gemv
`timescale 1ns/1ps

// clock periods and reset lengths are run-time values
/* verilator lint_off ZERODLY */

module laiwu_gemv_tb;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h00;
  localparam logic [15:0] ADDR_LANES = 16'h04;
  localparam logic [15:0] ADDR_CONTROL = 16'h08;
  localparam logic [15:0] ADDR_STATUS = 16'h0C;
  localparam logic [15:0] ADDR_ROWS = 16'h10;
  localparam logic [15:0] ADDR_CHUNKS = 16'h14;
  localparam logic [15:0] ADDR_SLOT = 16'h18;
  localparam logic [15:0] ADDR_ERROR = 16'h1C;
  localparam logic [15:0] ADDR_CHUNK_CYCLES = 16'h20;
  localparam logic [15:0] ADDR_CHUNKS_DONE = 16'h24;
  localparam logic [31:0] ID_VALUE = 32'h4C574756;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_CORE_RESET = 2;
  localparam int ST_STALE = 3;

  // ERROR bits
  localparam int ERR_START_BUSY = 0;
  localparam int ERR_START_RESET = 1;
  localparam int ERR_START_CONFIG = 2;
  localparam int ERR_WRITE_BUSY = 3;
  localparam int ERR_CB_SLOT_ACTIVE = 4;
  localparam int ERR_TUSER_RESERVED = 5;
  localparam int ERR_CB_TLAST = 6;
  localparam int ERR_ACT_TLAST = 7;
  localparam int ERR_INDEX_TLAST = 8;
  localparam int ERR_OUTLIER_ORDER = 9;
  localparam int ERR_OUTLIER_RANGE = 10;
  localparam int ERR_JOB_ABORTED = 11;

  // index row patterns
  localparam int ROWS_UNIFORM = 0;
  localparam int ROWS_IDENTICAL = 1;
  localparam int ROWS_TINY_SET = 2;
  localparam int ROWS_SAME_INDEX = 3;
  localparam int ROWS_ONE_BANK = 4;
  localparam int ROWS_LANE_GROUPS = 5;
  localparam int ROWS_LOW_SET = 6;

  // reset modes
  localparam int RESET_CORE = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;
  localparam int RESET_OFFSET = 3;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real RESET_MIN_NS = 20.0;

  typedef logic [31:0] triple_list_t [$];
  typedef logic [63:0] codebook_t [128];
  typedef logic [66:0] act_beat_list_t [$];

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int rounds = 1;
  real period_ns = 0.833;
  real reg_phase_ns = 1.371;
  real watchdog_ns = 200000.0;
  int error_count = 0;
  int lanes = 16;
  longint unsigned data_state = 64'h9E3779B97F4A7C15;
  longint unsigned stall_state = 64'hD1B54A32D192ED03;

  // random numbers, one generator for data and one for stalls
  function automatic int unsigned next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  // Both generators start from the seed and the test's name.
  function automatic void seed_generators(int unsigned value);
    data_state = 64'h9E3779B97F4A7C15 ^ (64'(value) * 64'h2545F4914F6CDD1D);
    stall_state = 64'hD1B54A32D192ED03 ^ (64'(value) * 64'h9E3779B97F4A7C15);
    for (int n = 0; n < test_name.len(); n++) begin
      data_state = data_state ^ (64'(test_name[n]) << (8 * (n % 8)));
      void'(next_random(data_state));
    end
  endfunction

  function automatic int unsigned random_data();
    return next_random(data_state);
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_data() % span);
  endfunction

  function automatic bit stall_draw(int percent);
    return (next_random(stall_state) % 100) < percent;
  endfunction

  // clock cycle count and the bench's copy of both reset synchronizers
  longint cycle = 0;
  real last_clk_rise_ns = 0.0;
  real last_reg_rise_ns = 0.0;
  // The models start out of reset, so nothing is judged until the reset has
  // reached them. Gate-level runs start from random state.
  logic [2:0] core_sync = 3'b111;
  bit core_in_reset = 1'b0;
  bit core_reset_at_edge = 1'b0;
  bit core_seen_reset = 1'b0;
  logic [2:0] reg_sync = 3'b111;
  bit reg_in_reset = 1'b0;
  bit reg_seen_reset = 1'b0;

  // the case of a run that a mismatch belongs to, printed with it
  string case_name = "";

  function automatic void fail(string message);
    string where;
    error_count++;
    where = (case_name == "") ? test_name : {test_name, " (", case_name, ")"};
    if (error_count <= 60)
      $display("MISMATCH %s at %0.3f ns (clk cycle %0d): %s", where, $realtime, cycle, message);
    if (error_count == 60)
      $display("MISMATCH %s: further mismatches are counted but not printed", test_name);
  endfunction

  // Monitor checks repeat every cycle, so each prints its first three hits only.
  int monitor_hits [string];

  function automatic void fail_monitor(string check, string message);
    if (!monitor_hits.exists(check))
      monitor_hits[check] = 0;
    monitor_hits[check]++;
    if (monitor_hits[check] <= 3)
      fail(message);
    else
      error_count++;
    if (monitor_hits[check] == 3)
      $display("MISMATCH %s: further hits of \"%s\" are counted, not printed", test_name, check);
  endfunction

  function automatic void monitor_summary();
    foreach (monitor_hits[check])
      $display("%s: check \"%s\" failed %0d times", test_name, check, monitor_hits[check]);
  endfunction

  task automatic abort_run(string message);
    fail(message);
    monitor_summary();
    $display("BENCH FAIL %s: %0d mismatches, run stopped (%s)", test_name, error_count, message);
    $finish;
  endtask

  // clocks
  task automatic run_clk();
    real high_ns;
    real low_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clk();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  // Reset synchronizer models
  // stage1 takes the pin at the first edge, and the logic sees reset (from
  // stage3) from the fourth.
  always @(posedge clk) begin
    core_reset_at_edge = !core_sync[2];
    core_sync = {core_sync[1:0], rst_n};
    core_in_reset = !core_sync[2];
    if (core_reset_at_edge)
      core_seen_reset = 1'b1;
    cycle = cycle + 1;
    last_clk_rise_ns = $realtime;
  end

  // register port protocol monitor, checked 1 ns after each reg_clk edge
  bit reg_ack_last = 1'b0;
  always @(posedge reg_clk) begin
    bit request_seen;
    bit reset_seen;
    request_seen = reg_req;
    reset_seen = !reg_sync[2] || !reg_sync[1];
    reg_sync = {reg_sync[1:0], reg_rst_n};
    reg_in_reset = !reg_sync[2];
    if (reg_in_reset)
      reg_seen_reset = 1'b1;
    last_reg_rise_ns = $realtime;
    #1;
    if (reg_seen_reset) begin
      if (reg_in_reset && reg_ack)
        fail_monitor("reg_ack in reset", "reg_ack high while the register logic is in reset");
      if (reg_ack && !(request_seen && !reg_ack_last))
        fail_monitor("reg_ack without request", "reg_ack high without a new request seen at the previous reg_clk edge");
      if (request_seen && !reg_ack_last && !reset_seen && !reg_ack)
        fail_monitor("reg_ack late", "reg_ack missing in the cycle after the request was first seen");
    end
    reg_ack_last = reg_ack;
  end

  // Class methods write the register port and the resets through a module
  // process, because a write made inside a class method does not reach the
  // design's combinational logic in the simulator until a later event.
  logic host_reg_req = 1'b0;
  logic host_reg_we = 1'b0;
  logic [15:0] host_reg_addr = '0;
  logic [31:0] host_reg_wdata = '0;
  logic host_rst_n = 1'b0;
  logic host_reg_rst_n = 1'b0;
  event host_drive;

  always @(host_drive) begin
    reg_req = host_reg_req;
    reg_we = host_reg_we;
    reg_addr = host_reg_addr;
    reg_wdata = host_reg_wdata;
    rst_n = host_rst_n;
    reg_rst_n = host_reg_rst_n;
  end

  // stream queues and counters
  logic [128:0] index_queue [$];
  logic [66:0] act_queue [$];
  logic [64:0] outlier_queue [$];
  logic [128:0] result_expected [$];
  int index_gap = 0;
  int act_gap = 0;
  int outlier_gap = 0;
  int result_stall = 0;
  bit index_fire = 1'b0;
  bit act_fire = 1'b0;
  bit outlier_fire = 1'b0;
  bit act_fire_vector = 1'b0;
  longint index_taken = 0;
  longint act_taken = 0;
  longint act_vector_taken = 0;
  longint outlier_taken = 0;
  longint result_taken = 0;
  longint index_enqueued = 0;
  longint act_vector_enqueued = 0;
  longint outlier_enqueued = 0;
  bit flush_request = 1'b0;
  bit result_ignore = 1'b0;
  bit job_running = 1'b0;
  real job_end_ns = 0.0;
  int result_beat_number = 0;
  bit result_held = 1'b0;
  logic [128:0] result_held_beat = '0;
  int expected_errors = 0;
  int start_count = 0;
  real last_ack_edge_ns = 0.0;

  function automatic string lanes_text(logic [127:0] data);
    return $sformatf("%08x %08x %08x %08x", data[31:0], data[63:32], data[95:64], data[127:96]);
  endfunction

  function automatic void take_result(logic [128:0] beat);
    logic [128:0] expected;
    result_taken++;
    if (result_ignore)
      return;
    if (result_expected.size() == 0) begin
      fail_monitor("unexpected result", $sformatf("unexpected result beat (no job expects one): rows 0..3 of the beat %s, tlast %0b",
                     lanes_text(beat[127:0]), beat[128]));
      return;
    end
    expected = result_expected.pop_front();
    if (beat !== expected)
      fail($sformatf("result beat %0d (rows %0d..%0d): expected %s tlast %0b, seen %s tlast %0b",
                     result_beat_number, 4 * result_beat_number, 4 * result_beat_number + 3,
                     lanes_text(expected[127:0]), expected[128], lanes_text(beat[127:0]), beat[128]));
    result_beat_number++;
    if (expected[128]) begin
      job_running = 1'b0;
      job_end_ns = last_clk_rise_ns + period_ns;
      result_beat_number = 0;
    end
  endfunction

  // Stream drivers and result monitor
  // Inputs change at the falling edge, and a transfer happens at the next
  // rising edge when valid and ready are high.
  always @(negedge clk) begin
    int unsigned garbage;

    if (index_fire) begin
      void'(index_queue.pop_front());
      index_taken++;
      index_tvalid = 1'b0;
    end
    if (act_fire) begin
      void'(act_queue.pop_front());
      act_taken++;
      if (act_fire_vector)
        act_vector_taken++;
      act_tvalid = 1'b0;
    end
    if (outlier_fire) begin
      void'(outlier_queue.pop_front());
      outlier_taken++;
      outlier_tvalid = 1'b0;
    end
    if (flush_request) begin
      index_queue.delete();
      act_queue.delete();
      outlier_queue.delete();
      index_tvalid = 1'b0;
      act_tvalid = 1'b0;
      outlier_tvalid = 1'b0;
      index_enqueued = index_taken;
      act_vector_enqueued = act_vector_taken;
      outlier_enqueued = outlier_taken;
      flush_request = 1'b0;
    end

    // present the next beats
    if (!index_tvalid && index_queue.size() != 0 && !stall_draw(index_gap)) begin
      index_tvalid = 1'b1;
      {index_tlast, index_tdata} = index_queue[0];
    end
    if (!act_tvalid && act_queue.size() != 0 && !stall_draw(act_gap)) begin
      act_tvalid = 1'b1;
      {act_tlast, act_tuser, act_tdata} = act_queue[0];
    end
    if (!outlier_tvalid && outlier_queue.size() != 0 && !stall_draw(outlier_gap)) begin
      outlier_tvalid = 1'b1;
      {outlier_tlast, outlier_tdata} = outlier_queue[0];
    end

    // idle buses carry noise
    if (!index_tvalid) begin
      garbage = next_random(stall_state);
      index_tdata = {garbage, ~garbage, garbage ^ 32'h5A5A5A5A, garbage + 32'd1};
      index_tlast = garbage[3];
    end
    if (!act_tvalid) begin
      garbage = next_random(stall_state);
      act_tdata = {garbage, ~garbage};
      act_tuser = garbage[5:4];
      act_tlast = garbage[6];
    end
    if (!outlier_tvalid) begin
      garbage = next_random(stall_state);
      outlier_tdata = {~garbage, garbage};
      outlier_tlast = garbage[7];
    end

    index_fire = index_tvalid && index_tready;
    act_fire = act_tvalid && act_tready;
    act_fire_vector = act_tuser == 2'b00;
    outlier_fire = outlier_tvalid && outlier_tready;

    // no port may take a beat while the logic behind it is in reset
    if (core_in_reset && (index_tready || act_tready || outlier_tready))
      fail_monitor("ready in reset", $sformatf("stream ready high while the core is in reset (index %0b, act %0b, outlier %0b)",
                     index_tready, act_tready, outlier_tready));
    if (core_reset_at_edge && result_tvalid)
      fail_monitor("result_tvalid in reset", "result_tvalid high after an edge at which the core was in reset");

    // an offered result beat stays until it is taken
    if (result_held && !core_reset_at_edge && (!result_tvalid || {result_tlast, result_tdata} !== result_held_beat))
      fail_monitor("result beat unstable", "result beat withdrawn or changed before it was taken");

    result_tready = !stall_draw(result_stall);
    if (result_tvalid && result_tready && core_seen_reset)
      take_result({result_tlast, result_tdata});
    result_held = result_tvalid && !result_tready && core_seen_reset;
    result_held_beat = {result_tlast, result_tdata};
  end

  // the bench's view of both codebook slots
  logic [63:0] codebook_model [2][128];

  class Job;
    int rows;
    int chunks;
    int slot;
    logic [63:0] codebook [128];
    logic [128:0] index_beats [$];
    logic [66:0] act_beats [$];
    logic [64:0] outlier_beats [$];
    logic [128:0] expected [$];
    int error_bits;
    real start_ns;
    longint index_mark;
    longint act_vector_mark;
    longint outlier_mark;
  endclass

  // +test=model_case
  logic [31:0] case_job [0:2];
  logic [63:0] case_codebook [0:127];
  logic [63:0] case_act [0:1023];
  logic [127:0] case_index [0:16383];
  logic [67:0] case_outlier [0:65535];
  logic [31:0] case_outlier_count [0:0];
  logic [127:0] case_expected [0:255];

  // bench procedures
  class Bench;

    // register port host
    task reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
      int waited;
      @(negedge reg_clk);
      host_reg_req = 1'b1;
      host_reg_we = write;
      host_reg_addr = address;
      host_reg_wdata = data;
      -> host_drive;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!reg_ack && waited < 400);
      if (!reg_ack) begin
        host_reg_req = 1'b0;
        -> host_drive;
        abort_run($sformatf("no reg_ack within 400 reg_clk cycles for %s of 0x%02x", write ? "a write" : "a read", address));
      end
      read_data = reg_rdata;
      last_ack_edge_ns = $realtime - REG_PERIOD_NS / 2.0;

      // hold the request to the end of the acknowledge cycle, then drop it
      @(negedge reg_clk);
      host_reg_req = 1'b0;
      host_reg_we = 1'b0;
      host_reg_addr = 16'(random_data());
      host_reg_wdata = random_data();
      -> host_drive;
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused);
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data);
      reg_access(1'b0, address, 32'h0, data);
    endtask

    // Holds a read request for a number of reg_clk cycles. Every other cycle is a new access.
    task held_read(input logic [15:0] address, input int cycles, input logic [31:0] expected, output int acks);
      @(negedge reg_clk);
      host_reg_req = 1'b1;
      host_reg_we = 1'b0;
      host_reg_addr = address;
      -> host_drive;
      acks = 0;
      repeat (cycles) begin
        @(negedge reg_clk);
        if (reg_ack) begin
          acks++;
          if (reg_rdata != expected)
            fail($sformatf("held read of 0x%04x returned 0x%08x, expected 0x%08x", address, reg_rdata, expected));
        end
      end
      host_reg_req = 1'b0;
      -> host_drive;
      repeat (2)
        @(negedge reg_clk);
    endtask

    task read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
      if (status[31:4] != 0)
        fail($sformatf("STATUS reserved bits set: 0x%08x", status));
      if (status[ST_STALE] && !status[ST_BUSY])
        fail($sformatf("STATUS shows STALE without BUSY: 0x%x", status));
      if (job_running && !status[ST_BUSY])
        fail($sformatf("STATUS reads not BUSY while a job runs: 0x%x", status));
      if (job_running && status[ST_DONE])
        fail($sformatf("STATUS reads DONE while a job runs: 0x%x", status));
    endtask

    // Polls STATUS until the engine is idle and the status is current.
    task wait_idle(output logic [31:0] status, input int max_polls = 400);
      int polls;
      polls = 0;
      read_status(status);
      while ((status[ST_BUSY] || status[ST_STALE] || status[ST_CORE_RESET]) && polls < max_polls) begin
        read_status(status);
        polls++;
      end
      if (status[ST_BUSY] || status[ST_STALE] || status[ST_CORE_RESET])
        abort_run($sformatf("engine not idle after %0d STATUS polls (STATUS 0x%x)", polls, status));
    endtask

    // Polls STATUS until neither STALE nor CORE_RESET is shown. BUSY is left to the caller.
    task wait_settled(output logic [31:0] status, output real settled_ns);
      int polls;
      polls = 0;
      read_status(status);
      while ((status[ST_STALE] || status[ST_CORE_RESET]) && polls < 100) begin
        read_status(status);
        polls++;
      end
      settled_ns = $realtime;
      if (status[ST_STALE] || status[ST_CORE_RESET])
        abort_run($sformatf("STATUS still STALE or CORE_RESET after %0d polls (0x%x)", polls, status));
    endtask

    task check_errors(input int mask = 32'hFFFFFFFF);
      logic [31:0] value;
      reg_read(ADDR_ERROR, value);
      if ((value & mask) != (expected_errors & mask))
        fail($sformatf("ERROR reads 0x%03x, expected 0x%03x (bits compared 0x%03x)", value, expected_errors, mask & 32'hFFF));
      if (value != 0) begin
        reg_write(ADDR_ERROR, value);
        reg_read(ADDR_ERROR, value);
        if (value != 0)
          fail($sformatf("ERROR bits 0x%03x not cleared by writing ones", value));
      end
      expected_errors = 0;
    endtask

    // Waits until a core-side event bit shows up in ERROR.
    task wait_error_bits(input int bits);
      logic [31:0] value;
      int polls;
      polls = 0;
      reg_read(ADDR_ERROR, value);
      while ((value & bits) != bits && polls < 100) begin
        reg_read(ADDR_ERROR, value);
        polls++;
      end
      if ((value & bits) != bits)
        fail($sformatf("ERROR bits 0x%03x did not appear (ERROR 0x%03x)", bits, value));
    endtask


    function Job new_job(int rows, int chunks, int slot);
      Job job;
      job = new;
      job.rows = rows;
      job.chunks = chunks;
      job.slot = slot;
      job.start_ns = -1.0;
      for (int n = 0; n < 128; n++)
        job.codebook[n] = codebook_model[slot][n];
      return job;
    endfunction

    // golden model
    int table_entry [16][256];
    int row_sum [1024];
    int row_total [1024];

    function int sat16(int value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return value;
    endfunction

    function int sat32(longint value);
      if (value > 64'sd2147483647)
        return 32'h7FFFFFFF;
      if (value < -64'sd2147483648)
        return 32'h80000000;
      return int'(value);
    endfunction

    function int act_value(logic [511:0] vector, int n);
      return int'($signed(vector[8 * n +: 8]));
    endfunction

    function int centroid_value(Job job, int c, int e);
      logic [63:0] word;
      word = job.codebook[c >> 1];
      return int'($signed(word[32 * (c & 1) + 8 * e +: 8]));
    endfunction

    function void compute_expected(Job job);
      logic [511:0] vectors [$];
      logic [511:0] vector;
      logic [66:0] act_beat;
      logic [64:0] outlier_beat;
      logic [31:0] triple;
      logic [127:0] row_indices;
      logic [127:0] data;
      int beat_in_vector;
      int position;
      int max_row;
      bit all_released;
      int value;
      int column;
      int row;
      int sum;
      int beats;

      job.expected.delete();
      job.error_bits = 0;

      // activation vectors by count, and the stream's own error events
      beat_in_vector = 0;
      vector = '0;
      foreach (job.act_beats[n]) begin
        act_beat = job.act_beats[n];
        if (act_beat[65:64] == 2'b00) begin
          vector[64 * beat_in_vector +: 64] = act_beat[63:0];
          if (act_beat[66] != (beat_in_vector == 7))
            job.error_bits |= 1 << ERR_ACT_TLAST;
          if (beat_in_vector == 7) begin
            vectors.push_back(vector);
            beat_in_vector = 0;
          end else begin
            beat_in_vector++;
          end
        end else if (act_beat[65:64] == 2'b01) begin
          job.error_bits |= 1 << ERR_TUSER_RESERVED;
        end else if (int'(act_beat[64]) == job.slot) begin
          job.error_bits |= 1 << ERR_CB_SLOT_ACTIVE;
        end
      end
      if (vectors.size() < job.chunks)
        fail("bench: job has fewer activation vectors than chunks");
      if (job.index_beats.size() != job.rows * job.chunks)
        fail("bench: job has the wrong number of index rows");
      foreach (job.index_beats[n])
        if (job.index_beats[n][128] != ((n % job.rows) == job.rows - 1))
          job.error_bits |= 1 << ERR_INDEX_TLAST;

      position = 0;
      for (int c = 0; c < job.chunks; c++) begin
        // table of the chunk
        for (int j = 0; j < 16; j++)
          for (int cc = 0; cc < 256; cc++) begin
            sum = 0;
            for (int e = 0; e < 4; e++)
              sum += act_value(vectors[c], 4 * j + e) * centroid_value(job, cc, e);
            table_entry[j][cc] = sat16(sum);
          end

        // lookups
        for (int r = 0; r < job.rows; r++) begin
          row_indices = job.index_beats[c * job.rows + r][127:0];
          sum = 0;
          for (int k = 0; k < 16; k++)
            sum += table_entry[k][row_indices[8 * k +: 8]];
          row_sum[r] = sum;
        end

        // outlier triples up to the chunk's TLAST beat
        max_row = -1;
        all_released = 1'b0;
        do begin
          if (position >= job.outlier_beats.size()) begin
            fail("bench: outlier list ends before the last chunk");
            break;
          end
          outlier_beat = job.outlier_beats[position];
          position++;
          for (int t = 0; t < 2; t++) begin
            triple = outlier_beat[32 * t +: 32];
            value = int'($signed(triple[31:16]));
            column = int'(triple[15:10]);
            row = int'(triple[9:0]);
            if (value == 0)
              continue;
            // A row of R or more releases every row, so the rest of the list is out of range too.
            if (all_released || row >= job.rows) begin
              job.error_bits |= 1 << ERR_OUTLIER_RANGE;
              all_released = 1'b1;
              continue;
            end
            if (row < max_row) begin
              job.error_bits |= 1 << ERR_OUTLIER_ORDER;
              continue;
            end
            row_sum[row] += value * act_value(vectors[c], column);
            max_row = row;
          end
        end while (!outlier_beat[64]);

        // accumulate
        for (int r = 0; r < job.rows; r++)
          if (c == 0)
            row_total[r] = row_sum[r];
          else
            row_total[r] = sat32(longint'(row_total[r]) + longint'(row_sum[r]));
      end
      if (position != job.outlier_beats.size())
        fail("bench: outlier beats left over after the last chunk");

      // result beats
      beats = (job.rows + 3) / 4;
      for (int b = 0; b < beats; b++) begin
        for (int i = 0; i < 4; i++)
          data[32 * i +: 32] = (4 * b + i < job.rows) ? row_total[4 * b + i] : 32'h0;
        job.expected.push_back({b == beats - 1, data});
      end
    endfunction

    // job content
    function logic [127:0] random_row();
      return {random_data(), random_data(), random_data(), random_data()};
    endfunction

    function void add_index_rows(Job job, int mode);
      logic [127:0] base [2];
      logic [7:0] set_values [4];
      logic [127:0] row;
      for (int c = 0; c < job.chunks; c++) begin
        base[0] = random_row();
        base[1] = random_row();
        for (int s = 0; s < 4; s++)
          set_values[s] = 8'(random_data());
        if (mode == ROWS_ONE_BANK)
          for (int s = 0; s < 4; s++)
            set_values[s][2:0] = set_values[0][2:0];
        if (mode == ROWS_LOW_SET)
          for (int s = 0; s < 4; s++)
            set_values[s] = 8'(s);
        for (int r = 0; r < job.rows; r++) begin
          case (mode)
            ROWS_IDENTICAL:
              row = base[0];
            ROWS_TINY_SET, ROWS_ONE_BANK, ROWS_LOW_SET:
              for (int k = 0; k < 16; k++)
                row[8 * k +: 8] = set_values[random_data() % 4];
            ROWS_SAME_INDEX:
              row = {16{8'(random_data())}};
            ROWS_LANE_GROUPS:
              row = base[(r / lanes) % 2];
            default:
              row = random_row();
          endcase
          job.index_beats.push_back({r == job.rows - 1, row});
        end
      end
    endfunction

    function logic [511:0] random_vector(int low = -127, int high = 127);
      logic [511:0] vector;
      for (int n = 0; n < 64; n++)
        vector[8 * n +: 8] = 8'(random_range(low, high));
      return vector;
    endfunction

    function void add_vector(Job job, logic [511:0] vector);
      for (int b = 0; b < 8; b++)
        job.act_beats.push_back({b == 7, 2'b00, vector[64 * b +: 64]});
    endfunction

    function void add_random_vectors(Job job);
      for (int c = 0; c < job.chunks; c++)
        add_vector(job, random_vector());
    endfunction

    function logic [31:0] make_triple(int value, int column, int row);
      return {16'(value), 6'(column), 10'(row)};
    endfunction

    function logic [31:0] empty_triple(bit garbage);
      return garbage ? {16'h0, 16'(random_data())} : 32'h0;
    endfunction

    function int random_value();
      int value;
      do
        value = random_range(-32768, 32767);
      while (value == 0);
      return value;
    endfunction

    function triple_list_t random_triples(int rows, int count);
      triple_list_t triples;
      int row_list [$];
      for (int n = 0; n < count; n++)
        row_list.push_back(random_range(0, rows - 1));
      row_list.sort();
      foreach (row_list[n])
        triples.push_back(make_triple(random_value(), random_range(0, 63), row_list[n]));
      return triples;
    endfunction

    // Packs one chunk's triples two to a beat, TLAST on the last beat.
    function void add_outlier_chunk(Job job, triple_list_t triples, bit garbage = 1'b0, int empty_percent = 0);
      triple_list_t padded;
      logic [31:0] low;
      logic [31:0] high;
      foreach (triples[n]) begin
        if (empty_percent != 0 && random_range(0, 99) < empty_percent)
          padded.push_back(empty_triple(garbage));
        padded.push_back(triples[n]);
      end
      if (padded.size() == 0) begin
        job.outlier_beats.push_back({1'b1, empty_triple(garbage), empty_triple(garbage)});
        return;
      end
      for (int n = 0; n < padded.size(); n += 2) begin
        low = padded[n];
        high = (n + 1 < padded.size()) ? padded[n + 1] : empty_triple(garbage);
        job.outlier_beats.push_back({n + 2 >= padded.size(), high, low});
      end
    endfunction

    // per_mille of the row x column entries, optionally an odd count a chunk
    function void add_random_outliers(Job job, int per_mille, bit odd = 1'b0, bit garbage = 1'b0,
                                                int empty_percent = 0);
      int count;
      for (int c = 0; c < job.chunks; c++) begin
        count = (job.rows * 64 * per_mille + 500) / 1000;
        if (odd && count % 2 == 0)
          count++;
        add_outlier_chunk(job, random_triples(job.rows, count), garbage, empty_percent);
      end
    endfunction

    function Job random_job(int rows, int chunks, int slot, int per_mille = 10, int mode = ROWS_UNIFORM);
      Job job;
      job = new_job(rows, chunks, slot);
      add_index_rows(job, mode);
      add_random_vectors(job);
      add_random_outliers(job, per_mille);
      compute_expected(job);
      return job;
    endfunction

    // codebook loads
    function codebook_t random_codebook();
      codebook_t content;
      for (int n = 0; n < 128; n++)
        content[n] = {random_data(), random_data()};
      return content;
    endfunction

    function act_beat_list_t codebook_beats(int slot, codebook_t content, int tlast_at = 127);
      act_beat_list_t beats;
      for (int n = 0; n < 128; n++)
        beats.push_back({n == tlast_at, 1'b1, 1'(slot), content[n]});
      return beats;
    endfunction

    task wait_act_drained(input int max_cycles = 20000);
      int waited;
      waited = 0;
      while (act_queue.size() != 0 && waited < max_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (act_queue.size() != 0)
        abort_run($sformatf("activation and codebook stream stuck with %0d beats left", act_queue.size()));
      repeat (24)
        @(posedge clk);
    endtask

    task load_codebook(input int slot, input codebook_t content);
      act_beat_list_t beats;
      beats = codebook_beats(slot, content);
      foreach (beats[n])
        act_queue.push_back(beats[n]);
      for (int n = 0; n < 128; n++)
        codebook_model[slot][n] = content[n];
      wait_act_drained();
    endtask

    // job control

    // Queues a job's beats. Activation and codebook beats from act_held_from
    // on, and with outliers_held all outlier beats, stay back for release_held.
    task enqueue_job(Job job, input int act_held_from = -1, input bit outliers_held = 1'b0);
      foreach (job.index_beats[n])
        index_queue.push_back(job.index_beats[n]);
      foreach (job.act_beats[n]) begin
        if (act_held_from < 0 || n < act_held_from)
          act_queue.push_back(job.act_beats[n]);
        if (job.act_beats[n][65:64] == 2'b00)
          act_vector_enqueued++;
      end
      if (!outliers_held)
        foreach (job.outlier_beats[n])
          outlier_queue.push_back(job.outlier_beats[n]);
      index_enqueued += longint'(job.index_beats.size());
      outlier_enqueued += longint'(job.outlier_beats.size());
      job.index_mark = index_enqueued;
      job.act_vector_mark = act_vector_enqueued;
      job.outlier_mark = outlier_enqueued;
    endtask

    task release_held(Job job, input int act_held_from, input bit outliers_held);
      if (act_held_from >= 0)
        for (int n = act_held_from; n < job.act_beats.size(); n++)
          act_queue.push_back(job.act_beats[n]);
      if (outliers_held)
        foreach (job.outlier_beats[n])
          outlier_queue.push_back(job.outlier_beats[n]);
    endtask

    task write_config(Job job);
      reg_write(ADDR_ROWS, job.rows);
      reg_write(ADDR_CHUNKS, job.chunks);
      reg_write(ADDR_SLOT, job.slot);
    endtask

    task start_job(Job job);
      write_config(job);
      foreach (job.expected[n])
        result_expected.push_back(job.expected[n]);
      expected_errors |= job.error_bits;
      reg_write(ADDR_CONTROL, 32'h1);
      job.start_ns = last_ack_edge_ns;
      job_running = 1'b1;
      start_count++;
    endtask

    // Takes on a job that the core runs without a START from this bench run
    // (a START whose crossing a register reset interrupted).
    task adopt_job(Job job);
      foreach (job.expected[n])
        result_expected.push_back(job.expected[n]);
      expected_errors |= job.error_bits;
      job.start_ns = -1.0;
      job_running = 1'b1;
      start_count++;
    endtask

    function longint job_timeout(Job job);
      return longint'(job.chunks) * (3000 + 60 * job.rows) + 20 * job.rows + 20000;
    endfunction

    task wait_results(Job job);
      longint limit;
      logic [31:0] value;
      logic [31:0] status;
      limit = cycle + job_timeout(job);
      while (job_running && cycle < limit)
        @(posedge clk);
      if (job_running) begin
        read_status(status);
        $display("HANG STATUS 0x%x, readies index %0b act %0b outlier %0b, result_tvalid %0b", status,
                 index_tready, act_tready, outlier_tready, result_tvalid);
        reg_read(ADDR_CHUNKS_DONE, value);
        $display("HANG R=%0d K=%0d slot=%0d: %0d result beats of %0d missing; index rows %0d taken of %0d, activation beats %0d of %0d, outlier beats %0d of %0d; CHUNKS_DONE %0d",
                 job.rows, job.chunks, job.slot, result_expected.size(), job.expected.size(),
                 index_taken, job.index_mark, act_vector_taken, job.act_vector_mark, outlier_taken, job.outlier_mark, value);
        abort_run($sformatf("job R=%0d K=%0d did not complete within %0d cycles", job.rows, job.chunks, job_timeout(job)));
      end
    endtask

    // Waits for the job's results and checks what the registers report after it.
    task finish_job(Job job, input int error_mask = 32'hFFFFFFFF);
      logic [31:0] status;
      logic [31:0] value;
      real job_cycles;
      wait_results(job);
      wait_idle(status);
      if (!status[ST_DONE])
        fail($sformatf("DONE low after the last result beat of the job (STATUS 0x%x)", status));
      reg_read(ADDR_CHUNKS_DONE, value);
      if (value != job.chunks)
        fail($sformatf("CHUNKS_DONE reads %0d after a job of %0d chunks", value, job.chunks));
      reg_read(ADDR_CHUNK_CYCLES, value);
      if (job.start_ns >= 0.0) begin
        job_cycles = (job_end_ns - job.start_ns) / period_ns;
        if (value < 512 || real'(value) > job_cycles)
          fail($sformatf("CHUNK_CYCLES reads %0d, outside 512 .. %0.0f (the job's cycles from START to its last result beat)",
                         value, job_cycles));
      end
      if (index_taken < job.index_mark || index_taken > job.index_mark + 2)
        fail($sformatf("index rows taken %0d, expected %0d (at most two more of a later job)", index_taken, job.index_mark));
      if (act_vector_taken < job.act_vector_mark)
        fail($sformatf("activation beats taken %0d, expected at least %0d", act_vector_taken, job.act_vector_mark));
      if (outlier_taken < job.outlier_mark || outlier_taken > job.outlier_mark + 2)
        fail($sformatf("outlier beats taken %0d, expected %0d (at most two more of a later job)", outlier_taken, job.outlier_mark));
      check_errors(error_mask);
    endtask

    task run_job(Job job);
      logic [31:0] status;
      wait_idle(status);
      enqueue_job(job);
      start_job(job);
      finish_job(job);
    endtask

    // Offers a job's beats while the engine is idle and checks that no more
    // than the two skid entries of any stream are taken.
    task offer_while_idle(Job job, input int wait_cycles = 200);
      longint index_before;
      longint vector_before;
      longint outlier_before;
      longint results_before;
      logic [31:0] status;
      index_before = index_taken;
      vector_before = act_vector_taken;
      outlier_before = outlier_taken;
      results_before = result_taken;
      enqueue_job(job);
      repeat (wait_cycles)
        @(posedge clk);
      if (index_taken - index_before > 2)
        fail($sformatf("%0d index rows taken while no job runs", index_taken - index_before));
      if (act_vector_taken - vector_before > 2)
        fail($sformatf("%0d activation beats taken while no job runs", act_vector_taken - vector_before));
      if (outlier_taken - outlier_before > 2)
        fail($sformatf("%0d outlier beats taken while no job runs", outlier_taken - outlier_before));
      if (result_taken != results_before)
        fail("result beats while no job runs");
      read_status(status);
      if (status[ST_BUSY] && !status[ST_STALE] && !status[ST_CORE_RESET])
        fail($sformatf("BUSY while no job was started (STATUS 0x%x)", status));
    endtask

    task run_job_offered(Job job, input int wait_cycles = 200);
      logic [31:0] status;
      wait_idle(status);
      offer_while_idle(job, wait_cycles);
      start_job(job);
      finish_job(job);
    endtask

    task set_stalls(int index_percent, int act_percent, int outlier_percent, int result_percent);
      index_gap = index_percent;
      act_gap = act_percent;
      outlier_gap = outlier_percent;
      result_stall = result_percent;
    endtask

    // resets, driven away from the edges of their own clock
    task align_clk();
      real phase;
      forever begin
        phase = $realtime - last_clk_rise_ns;
        if (phase >= 0.25 * period_ns && phase <= 0.75 * period_ns)
          break;
        #(0.05);
      end
    endtask

    task align_reg_clk();
      real phase;
      forever begin
        phase = $realtime - last_reg_rise_ns;
        if (phase >= 0.2 * REG_PERIOD_NS && phase <= 0.8 * REG_PERIOD_NS)
          break;
        #(0.1);
      end
    endtask

    task core_reset_assert();
      align_clk();
      host_rst_n = 1'b0;
      -> host_drive;
      job_running = 1'b0;
      result_ignore = 1'b1;
      result_expected.delete();
      result_beat_number = 0;
      fork
        begin
          repeat (5)
            @(negedge clk);
          flush_request = 1'b1;
        end
      join_none
    endtask

    task core_reset_release();
      align_clk();
      host_rst_n = 1'b1;
      -> host_drive;
      fork
        begin
          wait (!core_in_reset);
          @(negedge clk);
          result_ignore = 1'b0;
        end
      join_none
    endtask

    task core_reset_pulse(input real length_ns = RESET_MIN_NS);
      core_reset_assert();
      #(length_ns);
      core_reset_release();
    endtask

    task reg_reset_assert();
      align_reg_clk();
      host_reg_rst_n = 1'b0;
      -> host_drive;
      expected_errors = 0;
    endtask

    task reg_reset_release();
      align_reg_clk();
      host_reg_rst_n = 1'b1;
      -> host_drive;
    endtask

    task reg_reset_pulse(input real length_ns = RESET_MIN_NS);
      reg_reset_assert();
      #(length_ns);
      reg_reset_release();
    endtask

    task apply_resets(input int mode, input real offset_ns = 0.0);
      case (mode)
        RESET_CORE:
          core_reset_pulse();
        RESET_REG:
          reg_reset_pulse();
        RESET_BOTH:
          fork
            core_reset_pulse();
            reg_reset_pulse();
          join
        default:
          fork
            begin
              if (offset_ns > 0.0)
                #(offset_ns);
              core_reset_pulse();
            end
            begin
              if (offset_ns < 0.0)
                #(-offset_ns);
              reg_reset_pulse();
            end
          join
      endcase
    endtask

    function string mode_name(int mode);
      case (mode)
        RESET_CORE: return "rst_n alone";
        RESET_REG: return "reg_rst_n alone";
        RESET_BOTH: return "both resets together";
        default: return "both resets at an offset";
      endcase
    endfunction

    // checks after a reset that followed a completed job or no job at all
    task check_no_job_after_reset(input int mode, input int error_mask);
      logic [31:0] status;
      real settled_ns;
      longint results_before;
      wait_settled(status, settled_ns);
      if (status[ST_BUSY])
        fail($sformatf("BUSY after %s with no job left to run (STATUS 0x%x)", mode_name(mode), status));
      results_before = result_taken;
      repeat (120)
        @(posedge clk);
      read_status(status);
      if (status[ST_BUSY])
        fail($sformatf("BUSY appeared after %s: a job started that nobody asked for (STATUS 0x%x)", mode_name(mode), status));
      if (result_taken != results_before)
        fail("result beats after a reset with no job running");
      check_errors(error_mask);
    endtask

    // initial reset and register reset values
    task initial_reset();
      logic [31:0] status;
      logic [31:0] value;
      host_rst_n = 1'b0;
      host_reg_rst_n = 1'b0;
      -> host_drive;
      #(60.0);
      fork
        core_reset_release();
        reg_reset_release();
      join
      wait_idle(status);
      if (status != 0)
        fail($sformatf("STATUS reads 0x%x after reset, expected 0", status));
      reg_read(ADDR_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads 0x%08x, expected 0x%08x", value, ID_VALUE));
      reg_read(ADDR_LANES, value);
      lanes = int'(value);
      if (value < 12 || value > 18)
        fail($sformatf("LANES reads %0d, outside 12..18", value));
      if (lanes < 1 || lanes > 31)
        lanes = 16;
      for (int n = 0; n < 6; n++) begin
        logic [15:0] address;
        address = (n == 0) ? ADDR_ROWS : (n == 1) ? ADDR_CHUNKS : (n == 2) ? ADDR_SLOT :
                  (n == 3) ? ADDR_ERROR : (n == 4) ? ADDR_CHUNK_CYCLES : ADDR_CHUNKS_DONE;
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("register 0x%02x reads 0x%x after reset, expected 0", address, value));
      end
    endtask

    task load_both_codebooks();
      load_codebook(0, random_codebook());
      load_codebook(1, random_codebook());
    endtask

    // +test=workload
    task test_workload();
      Job job;
      logic [31:0] value;
      logic [31:0] chunk_cycles;
      real seen_ns [$];
      real longest_seen;
      real job_cycles;
      real bound;
      int seen_value;
      int chunks;

      load_both_codebooks();
      chunks = 4;
      job = new_job(1024, chunks, 0);
      add_index_rows(job, ROWS_UNIFORM);
      add_random_vectors(job);
      add_random_outliers(job, 10, 1'b1);
      compute_expected(job);
      set_stalls(0, 0, 0, 0);

      enqueue_job(job);
      start_job(job);

      // chunk progress seen through CHUNKS_DONE
      seen_ns.push_back(job.start_ns);
      seen_value = 0;
      while (job_running && cycle < 200000) begin
        reg_read(ADDR_CHUNKS_DONE, value);
        if (int'(value) > seen_value + 1 && int'(value) <= chunks)
          fail($sformatf("CHUNKS_DONE went from %0d to %0d between two reads", seen_value, value));
        while (seen_value < int'(value) && seen_value < chunks) begin
          seen_ns.push_back(last_ack_edge_ns);
          seen_value++;
        end
      end
      finish_job(job);

      reg_read(ADDR_CHUNK_CYCLES, chunk_cycles);
      reg_read(ADDR_LANES, value);
      $display("FIGURE chunk_cycles %0d", chunk_cycles);
      $display("FIGURE lanes %0d", value);

      // consistency with what the ports saw
      job_cycles = (job_end_ns - job.start_ns) / period_ns;
      $display("workload: R=1024 K=%0d, %0.0f cycles from START to the last result beat", chunks, job_cycles);
      longest_seen = 0.0;
      for (int c = 0; c + 1 < seen_ns.size(); c++) begin
        $display("workload: chunk %0d seen complete after about %0.0f cycles", c, (seen_ns[c + 1] - seen_ns[c]) / period_ns);
        if ((seen_ns[c + 1] - seen_ns[c]) / period_ns > longest_seen)
          longest_seen = (seen_ns[c + 1] - seen_ns[c]) / period_ns;
      end
      if (seen_ns.size() != chunks + 1)
        fail($sformatf("CHUNKS_DONE showed %0d of %0d chunks completing while the job ran", seen_ns.size() - 1, chunks));
      else if (real'(chunk_cycles) < longest_seen - 150.0 || real'(chunk_cycles) > longest_seen + 150.0)
        fail($sformatf("CHUNK_CYCLES %0d differs by more than 150 from the longest chunk seen at the register port (%0.0f)",
                       chunk_cycles, longest_seen));
      if (job_cycles > real'(chunks) * real'(chunk_cycles) + 256.0 + 200.0)
        fail($sformatf("job took %0.0f cycles, more than K x CHUNK_CYCLES + drain (%0d x %0d + 256 + 200)",
                       job_cycles, chunks, chunk_cycles));
      if (job_cycles < real'(chunk_cycles) + 256.0 - 8.0)
        fail($sformatf("job took %0.0f cycles, less than CHUNK_CYCLES + drain (%0d + 256)", job_cycles, chunk_cycles));
      bound = 600.0 + 44800.0 / real'(value);
      if (value == 0 || real'(chunk_cycles) > bound)
        fail($sformatf("CHUNK_CYCLES %0d exceeds the chunk bound 600 + 44800/%0d = %0.0f", chunk_cycles, value, bound));
    endtask

    // +test=merge
    task test_merge();
      load_both_codebooks();
      run_job(random_job(128, 2, 0, 5, ROWS_IDENTICAL));
      run_job(random_job(128, 2, 1, 5, ROWS_TINY_SET));
      run_job(random_job(96, 2, 0, 5, ROWS_SAME_INDEX));
      run_job(random_job(128, 1, 1, 5, ROWS_ONE_BANK));
      run_job(random_job(3 * lanes, 2, 0, 5, ROWS_LANE_GROUPS));
      run_job(random_job(100, 2, 1, 5, ROWS_LOW_SET));
      set_stalls(30, 20, 20, 40);
      run_job(random_job(2 * lanes + 3, 2, 0, 5, ROWS_IDENTICAL));
      set_stalls(0, 0, 0, 0);
      bank_pairs();
    endtask

    // Even lanes look up one bank and odd lanes another, and the rows of each
    // group are identical, so every request of a group is merged and no bank
    // read is ever lost. The two groups ask for different words, and requests
    // to different banks never compete, so the chunk must take the same number
    // of cycles for every pair of banks.
    function Job bank_pair_job(int even_bank, int odd_bank, logic [4:0] columns [16]);
      Job job;
      logic [127:0] row;
      triple_list_t none;
      job = new_job(2 * lanes, 1, 0);
      for (int r = 0; r < job.rows; r++) begin
        for (int k = 0; k < 16; k++)
          if ((r % lanes) % 2 == 0)
            row[8 * k +: 8] = {columns[k], 3'(even_bank)};
          else
            row[8 * k +: 8] = {~columns[k], 3'(odd_bank)};
        job.index_beats.push_back({r == job.rows - 1, row});
      end
      add_random_vectors(job);
      add_outlier_chunk(job, none);
      compute_expected(job);
      return job;
    endfunction

    task bank_pairs();
      logic [4:0] columns [16];
      logic [31:0] value;
      int even_banks [$];
      int odd_banks [$];
      int reference;

      // banks one address bit apart both ways round, and opposite corners
      for (int bank = 0; bank < 8; bank++)
        for (int bit_number = 0; bit_number < 3; bit_number++)
          if ((bank & (1 << bit_number)) == 0) begin
            even_banks.push_back(bank);
            odd_banks.push_back(bank | (1 << bit_number));
            even_banks.push_back(bank | (1 << bit_number));
            odd_banks.push_back(bank);
          end
      for (int bank = 0; bank < 4; bank++) begin
        even_banks.push_back(bank);
        odd_banks.push_back(bank ^ 7);
      end

      for (int k = 0; k < 16; k++)
        columns[k] = 5'(random_data());
      reference = -1;
      foreach (even_banks[n]) begin
        run_job_offered(bank_pair_job(even_banks[n], odd_banks[n], columns), 40);
        reg_read(ADDR_CHUNK_CYCLES, value);
        if (reference < 0)
          reference = int'(value);
        else if (int'(value) != reference)
          fail($sformatf("CHUNK_CYCLES %0d with even lanes on bank %0d and odd lanes on bank %0d, %0d with the first pair",
                         value, even_banks[n], odd_banks[n], reference));
      end
      $display("merge: %0d bank pairs without conflicts, CHUNK_CYCLES %0d", even_banks.size(), reference);
    endtask

    // +test=stalls
    task test_stalls();
      load_both_codebooks();
      set_stalls(30, 30, 30, 30);
      run_job(random_job(150, 2, 0, 20));
      set_stalls(60, 50, 60, 70);
      run_job(random_job(97, 3, 1, 30));
      set_stalls(80, 80, 80, 85);
      run_job(random_job(45, 2, 0, 40));
      set_stalls(5, 70, 90, 10);
      run_job(random_job(64, 2, 1, 15));
      set_stalls(90, 10, 10, 95);
      run_job(random_job(33, 2, 0, 15));
    endtask

    // +test=small
    task test_small();
      Job first;
      Job second;
      load_both_codebooks();
      run_job(random_job(1, 1, 0, 20));
      run_job(random_job(1, 2, 1, 20));
      run_job(random_job(3, 2, 0, 30));
      run_job(random_job(lanes - 1, 1, 1, 20));
      run_job(random_job(6, 1, 0, 20));
      run_job(random_job(lanes + 3, 2, 1, 20));
      run_job(random_job(2 * lanes + 2, 1, 0, 20));

      // two jobs back to back, the second streamed ahead of its START
      set_stalls(10, 10, 10, 10);
      first = random_job(21, 2, 0, 20);
      second = random_job(21, 2, 0, 20);
      run_job_offered(first);
      offer_while_idle(second, 20);
      start_job(second);
      finish_job(second);

      // the same data twice, without the first job's sums in the second
      first = random_job(5, 1, 1, 30);
      run_job(first);
      second = new_job(5, 1, 1);
      second.index_beats = first.index_beats;
      second.act_beats = first.act_beats;
      second.outlier_beats = first.outlier_beats;
      compute_expected(second);
      run_job(second);
    endtask

    // outliers on the last rows of each chunk
    function Job last_row_job(int rows, int chunks, int slot);
      Job job;
      triple_list_t triples;
      job = new_job(rows, chunks, slot);
      add_index_rows(job, ROWS_UNIFORM);
      add_random_vectors(job);
      for (int c = 0; c < chunks; c++) begin
        triples.delete();
        if (rows > 1) begin
          triples.push_back(make_triple(random_value(), 5, rows - 2));
          triples.push_back(make_triple(random_value(), 62, rows - 2));
        end
        triples.push_back(make_triple(random_value(), 0, rows - 1));
        triples.push_back(make_triple(random_value(), 63, rows - 1));
        triples.push_back(make_triple(random_value(), 3, rows - 1));
        add_outlier_chunk(job, triples);
      end
      compute_expected(job);
      return job;
    endfunction

    // sums that saturate the accumulator and wrap a chunk sum
    function Job saturation_job();
      Job job;
      triple_list_t triples;
      logic [511:0] vector;
      job = new_job(4, 10, 1);
      add_index_rows(job, ROWS_UNIFORM);
      vector = {64{8'h81}};
      for (int c = 0; c < 10; c++)
        add_vector(job, vector);
      for (int c = 0; c < 10; c++) begin
        triples.delete();
        for (int n = 0; n < 64; n++)
          triples.push_back(make_triple(-32768, n, 0));
        for (int n = 0; n < 64; n++)
          triples.push_back(make_triple(32767, n, 1));
        if (c == 0)
          for (int n = 0; n < 600; n++)
            triples.push_back(make_triple(-32768, n % 64, 2));
        for (int n = 0; n < 64; n++)
          triples.push_back(make_triple(c < 9 ? -32768 : 32767, 63 - n, 3));
        add_outlier_chunk(job, triples);
      end
      compute_expected(job);
      return job;
    endfunction

    // Vector 1 is held back until chunk 0 is complete, so table 0 stays in the
    // banks after row 0 of chunk 0 has left its lane. Row 0 of chunk 2 has the
    // same parity and must not be dispatched before table 1 is complete.
    task held_vector_case();
      Job job;
      logic [31:0] status;
      logic [31:0] value;
      longint vectors_before;
      longint limit;
      case_name = "R=1 K=3, vector 1 held until chunk 0 is complete";
      job = last_row_job(1, 3, 0);
      wait_idle(status);
      vectors_before = act_vector_taken;
      enqueue_job(job, 8);
      start_job(job);
      limit = cycle + 4000;
      value = 0;
      while (value == 0 && cycle < limit)
        reg_read(ADDR_CHUNKS_DONE, value);
      if (value != 1)
        abort_run($sformatf("CHUNKS_DONE reads %0d with only vector 0 offered, expected 1", value));
      if (act_vector_taken - vectors_before != 8)
        fail($sformatf("%0d activation beats taken with only vector 0 offered", act_vector_taken - vectors_before));
      $display("chunks: vector 1 offered %0.0f cycles after START, once chunk 0 was complete",
               ($realtime - job.start_ns) / period_ns);
      release_held(job, 8, 1'b0);
      finish_job(job);
      case_name = "";
    endtask

    // Chunk 0's outlier list is held back while the vectors of chunks 1 and 2
    // are offered at once. Buffer 0 then still holds vector 0 after table 1 is
    // complete, and table 2 must wait for vector 2 itself.
    task held_outlier_case(input int rows, input int hold_cycles);
      Job job;
      logic [31:0] status;
      longint vectors_before;
      case_name = $sformatf("R=%0d K=3, outlier list of chunk 0 held for %0d cycles", rows, hold_cycles);
      job = last_row_job(rows, 3, rows % 2);
      wait_idle(status);
      vectors_before = act_vector_taken;
      enqueue_job(job, -1, 1'b1);
      start_job(job);
      repeat (hold_cycles)
        @(posedge clk);

      // vectors 0 and 1 are in, and at most two beats of vector 2 wait in the port register
      if (act_vector_taken - vectors_before < 16 || act_vector_taken - vectors_before > 18)
        fail($sformatf("%0d activation beats taken while chunk 0's outlier list was held, expected 16 to 18",
                       act_vector_taken - vectors_before));
      release_held(job, -1, 1'b1);
      finish_job(job);
      case_name = "";
    endtask

    // +test=chunks
    task test_chunks();
      codebook_t content;
      load_both_codebooks();
      set_stalls(0, 0, 0, 0);
      held_vector_case();
      held_outlier_case(1, 1400);
      held_outlier_case(4, 1400);
      run_job(last_row_job(4, 4, 0));
      run_job(last_row_job(16, 3, 1));
      run_job(last_row_job(1, 3, 0));
      run_job(last_row_job(lanes, 3, 1));
      run_job(last_row_job(lanes + 1, 3, 0));
      set_stalls(0, 0, 50, 30);
      run_job(last_row_job(2 * lanes - 1, 4, 1));
      set_stalls(0, 0, 0, 0);

      // 2^n + 1 chunks carry or borrow through bit n of a chunk counter
      run_job(last_row_job(2, 17, 0));
      run_job(last_row_job(3, 33, 1));

      // codebook of -128 everywhere and activations of -127 saturate every table entry
      for (int n = 0; n < 128; n++)
        content[n] = 64'h8080808080808080;
      load_codebook(1, content);
      run_job(saturation_job());
    endtask

    // +test=errors
    task test_errors();
      int acks;
      Job job;
      codebook_t dropped_content;
      codebook_t slot1_content;
      act_beat_list_t beats;
      act_beat_list_t tail;
      triple_list_t triples;
      logic [31:0] value;
      logic [31:0] status;
      logic [511:0] vector;

      // register map
      reg_read(ADDR_CONTROL, value);
      if (value != 0)
        fail($sformatf("CONTROL reads 0x%x, expected 0", value));
      for (int n = 0; n < 4; n++) begin
        logic [15:0] address;
        address = (n == 0) ? 16'h0028 : (n == 1) ? 16'h0100 : (n == 2) ? 16'h8000 : 16'hFFFC;
        reg_write(address, 32'hFFFFFFFF);
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("unmapped address 0x%04x reads 0x%x, expected 0", address, value));
      end
      reg_write(ADDR_ROWS, 32'hFFFFFFFF);
      reg_read(ADDR_ROWS, value);
      if (value != 32'h7FF)
        fail($sformatf("ROWS reads 0x%x after writing all ones, expected 0x7ff", value));
      reg_write(ADDR_CHUNKS, 32'hFFFFFFFF);
      reg_read(ADDR_CHUNKS, value);
      if (value != 32'hFFFF)
        fail($sformatf("CHUNKS reads 0x%x after writing all ones, expected 0xffff", value));
      reg_write(ADDR_SLOT, 32'hFFFFFFFF);
      reg_read(ADDR_SLOT, value);
      if (value != 32'h1)
        fail($sformatf("SLOT reads 0x%x after writing all ones, expected 1", value));
      reg_write(ADDR_ID, 32'h0);
      reg_read(ADDR_ID, value);
      if (value != ID_VALUE)
        fail("ID changed by a write");
      reg_read(16'h0003, value);
      if (value != ID_VALUE)
        fail($sformatf("address 0x0003 reads 0x%08x, expected ID (address bits 1:0 are ignored)", value));
      reg_write(16'h0012, 32'h25);
      reg_read(16'h0011, value);
      if (value != 32'h25)
        fail($sformatf("ROWS written at 0x0012 and read at 0x0011 gives 0x%x, expected 0x25", value));

      // unused words of the map, and every address bit above it
      for (int n = 10; n < 16; n++) begin
        reg_write(16'(4 * n), 32'hFFFFFFFF);
        reg_read(16'(4 * n), value);
        if (value != 0)
          fail($sformatf("unmapped address 0x%04x reads 0x%x, expected 0", 4 * n, value));
      end
      for (int b = 6; b < 16; b++) begin
        logic [15:0] high;
        high = 16'(1 << b);
        reg_write(high | ADDR_ROWS, 32'h3);
        reg_write(high | ADDR_CONTROL, 32'h1);
        reg_read(high | ADDR_ROWS, value);
        if (value != 0)
          fail($sformatf("unmapped address 0x%04x reads 0x%x after a write, expected 0", high | ADDR_ROWS, value));
        reg_read(high | ADDR_ID, value);
        if (value != 0)
          fail($sformatf("unmapped address 0x%04x reads 0x%x, expected 0", high | ADDR_ID, value));
      end
      reg_read(ADDR_ROWS, value);
      if (value != 32'h25)
        fail($sformatf("ROWS reads 0x%x after writes to unmapped addresses, expected 0x25", value));
      read_status(status);
      if (status[ST_BUSY])
        fail($sformatf("a write of 1 to an unmapped address started a job (STATUS 0x%x)", status));
      held_read(ADDR_ID, 6, ID_VALUE, acks);
      if (acks != 3)
        fail($sformatf("a read request held for 6 reg_clk cycles was acknowledged %0d times, expected 3", acks));
      reg_write(ADDR_STATUS, 32'hF);
      reg_write(ADDR_CHUNK_CYCLES, 32'h1234);
      reg_read(ADDR_CHUNK_CYCLES, value);
      if (value != 0)
        fail("CHUNK_CYCLES changed by a write");
      reg_write(ADDR_ERROR, 32'hFFFFFFFF);
      check_errors();

      // START with a bad configuration, one case at a time
      for (int n = 0; n < 3; n++) begin
        reg_write(ADDR_ROWS, n == 0 ? 0 : n == 1 ? 1025 : 8);
        reg_write(ADDR_CHUNKS, n == 2 ? 0 : 1);
        reg_write(ADDR_CONTROL, 1);
        read_status(status);
        if (status[ST_BUSY])
          fail($sformatf("START with ROWS %0d and CHUNKS %0d was taken", n == 0 ? 0 : n == 1 ? 1025 : 8, n == 2 ? 0 : 1));
        expected_errors = 1 << ERR_START_CONFIG;
        check_errors();
      end
      reg_write(ADDR_CONTROL, 0);
      read_status(status);
      if (status[ST_BUSY])
        fail("writing 0 to CONTROL started a job");

      load_both_codebooks();
      dropped_content = random_codebook();
      slot1_content = random_codebook();

      // a job on slot 0 with loads for both slots and a reserved beat in its stream
      job = new_job(40, 3, 0);
      add_index_rows(job, ROWS_UNIFORM);
      vector = random_vector();
      vector[7:0] = 8'h80;
      vector[8 * 17 +: 8] = 8'h80;
      vector[8 * 63 +: 8] = 8'h80;
      add_vector(job, random_vector());
      add_vector(job, random_vector());
      add_vector(job, vector);
      tail.delete();
      for (int n = 8; n < job.act_beats.size(); n++)
        tail.push_back(job.act_beats[n]);
      while (job.act_beats.size() > 8)
        void'(job.act_beats.pop_back());
      beats = codebook_beats(0, dropped_content);
      foreach (beats[n])
        job.act_beats.push_back(beats[n]);
      for (int n = 0; n < 4; n++)
        job.act_beats.push_back(tail[n]);
      job.act_beats.push_back({1'b0, 2'b01, 64'hDEADBEEF_01234567});
      for (int n = 4; n < 8; n++)
        job.act_beats.push_back(tail[n]);
      beats = codebook_beats(1, slot1_content);
      foreach (beats[n])
        job.act_beats.push_back(beats[n]);
      for (int n = 8; n < tail.size(); n++)
        job.act_beats.push_back(tail[n]);
      add_random_outliers(job, 10, 1'b1, 1'b1, 20);
      compute_expected(job);
      for (int n = 0; n < 128; n++)
        codebook_model[1][n] = slot1_content[n];
      if (job.error_bits != ((1 << ERR_CB_SLOT_ACTIVE) | (1 << ERR_TUSER_RESERVED)))
        fail($sformatf("bench: error job expects 0x%x", job.error_bits));

      set_stalls(20, 0, 20, 20);
      wait_idle(status);
      enqueue_job(job);
      start_job(job);

      // START and configuration writes while the job runs
      repeat (50)
        @(posedge clk);
      reg_write(ADDR_CONTROL, 1);
      reg_write(ADDR_ROWS, 7);
      reg_write(ADDR_CHUNKS, 9);
      reg_write(ADDR_SLOT, 1);
      expected_errors |= (1 << ERR_START_BUSY) | (1 << ERR_WRITE_BUSY);
      reg_read(ADDR_ROWS, value);
      if (value != 40)
        fail($sformatf("ROWS reads %0d after a write while busy, expected 40", value));
      reg_read(ADDR_CHUNKS, value);
      if (value != 3)
        fail($sformatf("CHUNKS reads %0d after a write while busy, expected 3", value));
      reg_read(ADDR_SLOT, value);
      if (value != 0)
        fail($sformatf("SLOT reads %0d after a write while busy, expected 0", value));

      // every bit separately, and write-one-to-clear
      wait_results(job);
      wait_idle(status);
      reg_read(ADDR_ERROR, value);
      if (value != expected_errors)
        fail($sformatf("ERROR reads 0x%03x after the error job, expected 0x%03x", value, expected_errors));
      reg_write(ADDR_ERROR, 0);
      reg_read(ADDR_ERROR, value);
      if (value != expected_errors)
        fail($sformatf("writing 0 to ERROR changed it from 0x%03x to 0x%03x", expected_errors, value));
      for (int b = 0; b < 12; b++) begin
        reg_write(ADDR_ERROR, 1 << b);
        expected_errors &= ~(1 << b);
        reg_read(ADDR_ERROR, value);
        if (value != expected_errors)
          fail($sformatf("after writing 1 to ERROR bit %0d it reads 0x%03x, expected 0x%03x", b, value, expected_errors));
      end
      expected_errors = 0;
      check_errors();

      // slot 1 holds the load made during the job, slot 0 kept its content
      set_stalls(0, 0, 0, 0);
      run_job(random_job(24, 1, 1, 20));
      run_job(random_job(24, 1, 0, 20));

      // misplaced index TLAST
      job = random_job(30, 2, 1, 10);
      job.index_beats[2][128] = 1'b1;
      job.index_beats[29][128] = 1'b0;
      job.index_beats[45][128] = 1'b1;
      compute_expected(job);
      if (job.error_bits != (1 << ERR_INDEX_TLAST))
        fail("bench: index TLAST job");
      run_job(job);

      // misplaced activation TLAST, and an activation vector full of -128
      job = new_job(30, 3, 0);
      add_index_rows(job, ROWS_UNIFORM);
      add_vector(job, {64{8'h80}});
      add_vector(job, random_vector(-128, 127));
      add_vector(job, random_vector());
      job.act_beats[3][66] = 1'b1;
      job.act_beats[7][66] = 1'b0;
      job.act_beats[15][66] = 1'b0;
      job.act_beats[20][66] = 1'b1;
      add_random_outliers(job, 20);
      compute_expected(job);
      if (job.error_bits != (1 << ERR_ACT_TLAST))
        fail("bench: activation TLAST job");
      run_job(job);

      // outlier triples going backwards
      job = new_job(50, 2, 1);
      add_index_rows(job, ROWS_UNIFORM);
      add_random_vectors(job);
      triples.delete();
      triples.push_back(make_triple(1000, 1, 3));
      triples.push_back(make_triple(-2000, 2, 10));
      triples.push_back(make_triple(3000, 3, 10));
      triples.push_back(make_triple(4000, 4, 7));
      triples.push_back(make_triple(-5000, 5, 20));
      triples.push_back(make_triple(6000, 6, 19));
      triples.push_back(make_triple(7000, 7, 0));
      triples.push_back(make_triple(8000, 8, 49));
      add_outlier_chunk(job, triples, 1'b1);
      triples.delete();
      triples.push_back(make_triple(-9000, 9, 30));
      triples.push_back(make_triple(1100, 10, 12));
      triples.push_back(make_triple(1200, 11, 31));
      add_outlier_chunk(job, triples, 1'b1);
      compute_expected(job);
      if (job.error_bits != (1 << ERR_OUTLIER_ORDER))
        fail("bench: outlier order job");
      run_job(job);

      // outlier rows beyond R
      job = new_job(50, 2, 0);
      add_index_rows(job, ROWS_UNIFORM);
      add_random_vectors(job);
      triples.delete();
      triples.push_back(make_triple(1000, 1, 3));
      triples.push_back(make_triple(-2000, 2, 49));
      triples.push_back(make_triple(3000, 3, 50));
      add_outlier_chunk(job, triples);
      triples.delete();
      triples.push_back(make_triple(-2000, 2, 49));
      triples.push_back(make_triple(3000, 3, 1023));
      triples.push_back(make_triple(3000, 4, 60));
      add_outlier_chunk(job, triples);
      compute_expected(job);
      if (job.error_bits != (1 << ERR_OUTLIER_RANGE))
        fail("bench: outlier range job");
      run_job(job);

      // an early outlier TLAST, after which the rest of the list belongs to the next chunk
      job = new_job(40, 3, 1);
      add_index_rows(job, ROWS_UNIFORM);
      add_random_vectors(job);
      add_random_outliers(job, 20, 1'b1);
      job.outlier_beats[3][64] = 1'b1;
      for (int n = 4; n < job.outlier_beats.size(); n++)
        if (job.outlier_beats[n][64]) begin
          job.outlier_beats[n][64] = 1'b0;
          break;
        end
      compute_expected(job);
      $display("errors: early outlier TLAST job expects ERROR 0x%03x", job.error_bits);
      run_job(job);

      // codebook TLAST early, then a full load
      beats = codebook_beats(1, random_codebook(), 60);
      for (int n = 0; n < 61; n++)
        act_queue.push_back(beats[n]);
      load_codebook(1, random_codebook());
      expected_errors = 1 << ERR_CB_TLAST;
      wait_error_bits(1 << ERR_CB_TLAST);
      check_errors();
      run_job(random_job(20, 1, 1, 10));

      // a missing codebook TLAST, with the load still filling all 128 beats, then a normal load
      content_without_tlast: begin
        codebook_t content;
        content = random_codebook();
        beats = codebook_beats(1, content, 200);
        foreach (beats[n])
          act_queue.push_back(beats[n]);
        for (int n = 0; n < 128; n++)
          codebook_model[1][n] = content[n];
        wait_act_drained();
      end
      expected_errors = 1 << ERR_CB_TLAST;
      wait_error_bits(1 << ERR_CB_TLAST);
      check_errors();
      run_job(random_job(20, 1, 1, 10));
      load_codebook(1, random_codebook());
      run_job(random_job(20, 1, 1, 10));

      // a reserved TUSER beat while idle
      act_queue.push_back({1'b1, 2'b01, 64'h0123456789ABCDEF});
      wait_act_drained();
      expected_errors = 1 << ERR_TUSER_RESERVED;
      wait_error_bits(1 << ERR_TUSER_RESERVED);
      check_errors();
      run_job(random_job(20, 1, 0, 10));
    endtask

    // +test=outlier_tail
    function logic [64:0] outlier_beat(logic [31:0] low, logic [31:0] high, bit last = 1'b0);
      return {last, high, low};
    endfunction

    function Job four_row_job();
      Job job;
      job = new_job(4, 1, 0);
      add_index_rows(job, ROWS_UNIFORM);
      add_random_vectors(job);
      return job;
    endfunction

    // row 9 in beat 0 releases every row, and two more beats follow up to TLAST
    function Job range_job();
      Job job;
      job = four_row_job();
      job.outlier_beats.push_back(outlier_beat(make_triple(100, 1, 0), make_triple(200, 2, 9)));
      job.outlier_beats.push_back(outlier_beat(make_triple(300, 3, 1), make_triple(400, 4, 2)));
      job.outlier_beats.push_back(outlier_beat(make_triple(500, 5, 3), 32'h0, 1'b1));
      compute_expected(job);
      if (job.error_bits != (1 << ERR_OUTLIER_RANGE))
        fail($sformatf("bench: range job expects ERROR 0x%03x", job.error_bits));
      return job;
    endfunction

    function Job second_job();
      Job job;
      job = four_row_job();
      job.outlier_beats.push_back(outlier_beat(make_triple(1000, 10, 0), make_triple(2000, 20, 1)));
      job.outlier_beats.push_back(outlier_beat(make_triple(3000, 30, 2), make_triple(4000, 40, 3), 1'b1));
      compute_expected(job);
      return job;
    endfunction

    function Job third_job();
      Job job;
      job = four_row_job();
      job.outlier_beats.push_back(outlier_beat(empty_triple(1'b1), make_triple(-700, 0, 0)));
      job.outlier_beats.push_back(outlier_beat(make_triple(2500, 62, 2), make_triple(-3500, 63, 3), 1'b1));
      compute_expected(job);
      return job;
    endfunction

    // Waits for every beat of a list up to its TLAST, which the engine drops
    // whether or not a job runs.
    task wait_list_taken(Job job, input int max_cycles = 400);
      int waited;
      waited = 0;
      while (outlier_taken < job.outlier_mark && waited < max_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (outlier_taken < job.outlier_mark)
        fail($sformatf("%0d outlier beats of the list still not taken %0d cycles after the job's last result beat",
                       job.outlier_mark - outlier_taken, max_cycles));
    endtask

    // Job A offers beat 0 of its list alone until its last result beat has
    // been transferred. Beats 1 and 2 then come while the engine is idle, or
    // after job B's START with B's list queued behind them.
    task held_tail_case(input bit after_next_start);
      Job first;
      Job second;
      Job third;
      logic [31:0] status;
      case_name = after_next_start ? "A's beats 1 and 2 offered after B's START" : "A's beats 1 and 2 offered while idle";
      first = range_job();
      second = second_job();
      third = third_job();
      wait_idle(status);
      enqueue_job(first, -1, 1'b1);
      outlier_queue.push_back(first.outlier_beats[0]);
      start_job(first);
      wait_results(first);

      // beats 1 and 2 are counted with B's list
      if (after_next_start) begin
        first.outlier_mark -= 2;
        finish_job(first);
        enqueue_job(second, -1, 1'b1);
        start_job(second);
        repeat (800)
          @(posedge clk);
        outlier_queue.push_back(first.outlier_beats[1]);
        outlier_queue.push_back(first.outlier_beats[2]);
        release_held(second, -1, 1'b1);
        expected_errors |= 1 << ERR_OUTLIER_RANGE;
        finish_job(second);
      end else begin
        outlier_queue.push_back(first.outlier_beats[1]);
        outlier_queue.push_back(first.outlier_beats[2]);
        wait_list_taken(first);
        repeat (100)
          @(posedge clk);
        finish_job(first);
        run_job(second);
      end

      run_job(third);
      case_name = "";
    endtask

    // A range triple in beat 0 and 60 more beats up to TLAST, every stream at
    // full rate, so the job ends while the rest of its list is still coming.
    task long_tail_case();
      Job first;
      triple_list_t triples;
      logic [31:0] status;
      longint left;
      case_name = "R=4, range triple in beat 0 and 60 more beats at full rate";
      set_stalls(0, 0, 0, 0);
      first = four_row_job();
      first.outlier_beats.push_back(outlier_beat(make_triple(random_value(), 7, 4), make_triple(random_value(), 8, 2)));
      triples = random_triples(4, 120);
      for (int n = 0; n < 120; n += 2)
        first.outlier_beats.push_back(outlier_beat(triples[n], triples[n + 1], n == 118));
      compute_expected(first);
      if (first.error_bits != (1 << ERR_OUTLIER_RANGE))
        fail($sformatf("bench: long tail job expects ERROR 0x%03x", first.error_bits));

      wait_idle(status);
      enqueue_job(first);
      start_job(first);
      wait_results(first);
      left = first.outlier_mark - outlier_taken;
      $display("outlier_tail: %0d of 61 outlier beats not yet taken at the job's last result beat", left);
      if (left == 0)
        fail("bench: the whole list was taken before the job ended, so its rest was not tested");
      wait_list_taken(first);
      finish_job(first);

      run_job(second_job());
      run_job(third_job());
      case_name = "";
    endtask

    task test_outlier_tail();
      load_codebook(0, random_codebook());
      set_stalls(0, 0, 0, 0);
      held_tail_case(1'b0);
      long_tail_case();
      held_tail_case(1'b1);
    endtask

    // START crossing swept against a reset
    int sweep_jobs_ran = 0;

    task start_sweep_step(input int mode, input real delay_ns, input real offset_ns = 0.0);
      Job job;
      logic [31:0] status;
      logic [31:0] value;
      real settled_ns;
      bit ran;
      int allowed;
      wait_idle(status);
      job = random_job(random_range(1, 8), 1, random_range(0, 1), 30);
      write_config(job);

      // the START request is seen at the reg_clk edge 27.5 ns after this falling edge
      @(negedge reg_clk);
      fork
        begin
          repeat (4)
            @(negedge reg_clk);
          reg_write(ADDR_CONTROL, 32'h1);
        end
        begin
          #(27.5 + delay_ns);
          apply_resets(mode, offset_ns);
        end
      join
      wait_settled(status, settled_ns);
      ran = status[ST_BUSY];
      if (ran && mode != RESET_REG)
        fail($sformatf("BUSY after %s during a START crossing (STATUS 0x%x)", mode_name(mode), status));
      if (ran && mode == RESET_REG) begin
        sweep_jobs_ran++;
        enqueue_job(job);
        adopt_job(job);
        wait_results(job);
        wait_idle(status);
        if (!status[ST_DONE])
          fail("DONE low after a job that survived a register reset");
      end

      // A START taken before the reset ran, or was aborted or abandoned with
      // the reset. One that arrived while the register side was STALE or saw
      // CORE_RESET was refused.
      reg_read(ADDR_ERROR, value);
      allowed = (mode == RESET_REG) ? (1 << ERR_START_BUSY) :
                ((1 << ERR_JOB_ABORTED) | (1 << ERR_START_RESET) | (1 << ERR_START_BUSY));
      if ((value & ~allowed) != 0)
        fail($sformatf("ERROR 0x%03x after %s during a START crossing (allowed bits 0x%03x)", value, mode_name(mode), allowed));
      if (mode == RESET_REG && ran && value[ERR_START_BUSY])
        fail($sformatf("after reg_rst_n during a START crossing the job ran although ERROR reads 0x%03x (START refused)", value));
      if (mode == RESET_CORE && (value & allowed) == 0)
        fail("rst_n during a START crossing left ERROR clear, expected JOB_ABORTED, START_RESET or START_BUSY");
      expected_errors = value;
      check_errors();
      if (!ran)
        check_no_job_after_reset(mode, 32'hFFFFFFFF);
    endtask

    // status crossing at the end of a job swept against a reset
    task status_sweep_step(input int mode, input real delay_ns, input real offset_ns = 0.0);
      Job job;
      logic [31:0] status;
      real settled_ns;
      wait_idle(status);
      job = random_job(random_range(1, 8), 1, random_range(0, 1), 30);
      enqueue_job(job);
      start_job(job);
      wait_results(job);
      if (job_end_ns + delay_ns > $realtime)
        #(job_end_ns + delay_ns - $realtime);
      apply_resets(mode, offset_ns);
      wait_settled(status, settled_ns);
      if (status[ST_BUSY])
        fail($sformatf("BUSY after %s at the end of a job (STATUS 0x%x)", mode_name(mode), status));
      if (mode == RESET_REG && !status[ST_DONE])
        fail($sformatf("DONE low after reg_rst_n alone following a completed job (STATUS 0x%x)", status));
      check_no_job_after_reset(mode, ~(1 << ERR_JOB_ABORTED));
    endtask

    task sweep(input int mode, input int steps, input real first_ns, input real step_ns, input bit status_crossing,
                         input bit random_offset = 1'b0);
      real delay_ns;
      real offset_ns;
      Job job;
      sweep_jobs_ran = 0;
      for (int n = 0; n < steps; n++) begin
        delay_ns = first_ns + n * step_ns + real'(random_range(0, 99)) * step_ns / 100.0;
        offset_ns = random_offset ? real'(random_range(-1500, 1500)) / 100.0 : 0.0;
        if (status_crossing)
          status_sweep_step(mode, delay_ns, offset_ns);
        else
          start_sweep_step(mode, delay_ns, offset_ns);
        if (!status_crossing || n % 4 == 3) begin
          job = random_job(random_range(1, 12), random_range(1, 2), random_range(0, 1), 20);
          run_job_offered(job, 40);
        end
      end
      $display("%s: %s swept from %0.1f ns over %0d steps of %0.2f ns %s", test_name, mode_name(mode), first_ns, steps, step_ns,
               status_crossing ? "after a job's last result beat" : $sformatf("around a START (the job ran in %0d)", sweep_jobs_ran));
    endtask

    // Once STALE has cleared after rst_n alone, BUSY, DONE and both counters read 0.
    task check_cleared_by_core_reset();
      logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      if (value != 0)
        fail($sformatf("STATUS reads 0x%x once STALE cleared after rst_n alone, expected 0 (BUSY and DONE clear)", value));
      reg_read(ADDR_CHUNKS_DONE, value);
      if (value != 0)
        fail($sformatf("CHUNKS_DONE reads %0d once STALE cleared after rst_n alone, expected 0", value));
      reg_read(ADDR_CHUNK_CYCLES, value);
      if (value != 0)
        fail($sformatf("CHUNK_CYCLES reads %0d once STALE cleared after rst_n alone, expected 0", value));
    endtask

    // +test=reset_core
    task test_reset_core();
      Job job;
      Job next;
      logic [31:0] status;
      logic [31:0] value;
      real settled_ns;
      real release_ns;
      bit seen_stale;
      int refused_mask;
      int polls;

      load_both_codebooks();

      // mid-job with the lanes stalled, rows backed up behind withheld outlier beats
      job = random_job(8 * lanes, 2, 0, 10);
      wait_idle(status);
      foreach (job.index_beats[n])
        index_queue.push_back(job.index_beats[n]);
      foreach (job.act_beats[n])
        act_queue.push_back(job.act_beats[n]);
      start_job(job);
      repeat (1500)
        @(posedge clk);
      $display("reset_core: %0d index rows taken before the core reset, with no outlier beats offered", index_taken);
      core_reset_assert();
      #(RESET_MIN_NS);
      core_reset_release();
      release_ns = $realtime;

      // the next job's beats are offered from the first cycle after the reset
      next = random_job(3 * lanes + 1, 2, 1, 15);
      offer_while_idle(next, 30);
      wait_settled(status, settled_ns);
      if (status[ST_BUSY] || status[ST_DONE])
        fail($sformatf("STATUS 0x%x after a core reset that aborted a job, expected idle and not DONE", status));
      if (settled_ns - release_ns > 300.0)
        fail($sformatf("STALE cleared %0.1f ns after rst_n rose", settled_ns - release_ns));
      expected_errors = 1 << ERR_JOB_ABORTED;
      check_errors();
      start_job(next);
      finish_job(next);

      // lanes stalled by the result stream
      set_stalls(0, 0, 0, 100);
      job = random_job(5 * lanes, 1, 1, 10);
      wait_idle(status);
      enqueue_job(job);
      start_job(job);
      polls = 0;
      while (!result_tvalid && polls < 20000) begin
        @(posedge clk);
        polls++;
      end
      repeat (20)
        @(posedge clk);
      core_reset_pulse();
      set_stalls(0, 0, 0, 0);
      wait_settled(status, settled_ns);
      expected_errors = 1 << ERR_JOB_ABORTED;
      check_errors();
      run_job_offered(random_job(2 * lanes, 2, 1, 10));

      // a codebook load cut by rst_n is lost, and the next load is whole
      begin
        act_beat_list_t beats;
        longint act_before;
        beats = codebook_beats(1, random_codebook());
        act_before = act_taken;
        foreach (beats[n])
          act_queue.push_back(beats[n]);
        while (act_taken - act_before < 61)
          @(posedge clk);
        core_reset_pulse();
        wait_settled(status, settled_ns);
        check_errors();
        load_codebook(1, random_codebook());
        run_job(random_job(lanes + 5, 2, 1, 10));
      end

      // no job appears after rst_n alone, after odd and even START counts
      for (int n = 0; n < 4; n++) begin
        if (start_count % 2 == n % 2)
          run_job(random_job(random_range(1, 10), 1, n % 2, 10));
        $display("reset_core: rst_n alone while idle after %0d STARTs", start_count);
        core_reset_pulse();
        wait_settled(status, settled_ns);
        if (status[ST_BUSY])
          fail($sformatf("BUSY after rst_n alone while idle (STATUS 0x%x)", status));
        check_cleared_by_core_reset();
        check_errors();
        run_job_offered(random_job(random_range(5, 40), 2, n % 2, 10));
      end

      // rst_n alone after a completed job, with every gated flop idle
      case_name = "rst_n alone after a job of R=20 K=3";
      run_job(random_job(20, 3, 0, 10));
      core_reset_pulse();
      wait_settled(status, settled_ns);
      check_cleared_by_core_reset();
      check_errors();

      // START while STALE after rst_n alone, with ROWS and CHUNKS written before the reset
      case_name = "START while STALE after rst_n alone";
      job = random_job(20, 3, 1, 10);
      write_config(job);
      core_reset_pulse();

      // CORE_RESET falls by the fourth reg_clk edge after rst_n rises and the
      // core's first status comes much later, so a START seen at the fifth edge
      // meets STALE alone.
      repeat (4)
        @(posedge reg_clk);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_read(ADDR_ERROR, value);
      if (value != (1 << ERR_START_BUSY))
        fail($sformatf("ERROR reads 0x%03x after a START while STALE, expected START_BUSY alone (0x001)", value));
      expected_errors = value;
      check_errors();
      offer_while_idle(job, 1500);
      reg_read(ADDR_CHUNKS_DONE, value);
      if (value != 0)
        fail($sformatf("CHUNKS_DONE reads %0d after a START refused while STALE, expected 0", value));
      start_job(job);
      finish_job(job);
      case_name = "";

      // a long reset, with CORE_RESET, STALE and BUSY shown and START refused
      reg_write(ADDR_ROWS, 10);
      reg_write(ADDR_CHUNKS, 1);
      core_reset_assert();
      repeat (8)
        reg_read(ADDR_ID, value);
      read_status(status);
      if (!status[ST_CORE_RESET] || !status[ST_STALE] || !status[ST_BUSY])
        fail($sformatf("STATUS 0x%x 40 ns into a core reset, expected CORE_RESET, STALE and BUSY", status));
      reg_write(ADDR_CONTROL, 1);
      expected_errors = 1 << ERR_START_RESET;
      refused_mask = ~(1 << ERR_START_BUSY);
      repeat (10)
        reg_read(ADDR_ID, value);
      core_reset_release();
      release_ns = $realtime;
      seen_stale = 1'b0;
      polls = 0;
      do begin
        read_status(status);
        if (!status[ST_CORE_RESET] && status[ST_STALE])
          seen_stale = 1'b1;
        polls++;
      end while ((status[ST_CORE_RESET] || status[ST_STALE]) && polls < 100);
      $display("reset_core: STATUS current %0.1f ns after rst_n rose (STALE seen after CORE_RESET cleared: %0b)",
               $realtime - release_ns, seen_stale);
      if (status[ST_BUSY])
        fail($sformatf("BUSY after a START refused during a core reset (STATUS 0x%x)", status));
      check_errors(refused_mask);
      run_job_offered(random_job(20, 1, 0, 10));

      // rst_n alone swept over a START crossing and a status crossing
      sweep(RESET_CORE, 34, -27.0, 1.7, 1'b0);
      sweep(RESET_CORE, 30, 0.2, 1.6, 1'b1);
      run_job(random_job(4 * lanes, 2, 0, 10));
    endtask

    // +test=reset_reg
    task test_reset_reg();
      Job job;
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] cycles_before;
      logic [31:0] reset_value;
      logic [15:0] address;
      real settled_ns;
      real release_ns;

      load_both_codebooks();

      // idle, with the registers back at reset values and ERROR cleared
      reg_write(ADDR_ROWS, 0);
      reg_write(ADDR_CONTROL, 1);
      wait_error_bits(1 << ERR_START_CONFIG);
      reg_write(ADDR_ROWS, 5);
      reg_write(ADDR_CHUNKS, 7);
      reg_write(ADDR_SLOT, 1);
      reg_reset_assert();
      #(RESET_MIN_NS);
      fork
        reg_reset_release();
        begin
          // a read raised in the first reg_clk cycle after the pin rises
          wait (reg_rst_n);
          reg_read(ADDR_ID, value);
          if (value != ID_VALUE)
            fail($sformatf("ID read in the first cycle after reg_rst_n reads 0x%08x", value));
        end
      join
      for (int n = 0; n < 4; n++) begin
        logic [15:0] address;
        address = (n == 0) ? ADDR_ROWS : (n == 1) ? ADDR_CHUNKS : (n == 2) ? ADDR_SLOT : ADDR_ERROR;
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("register 0x%02x reads 0x%x after reg_rst_n, expected 0", address, value));
      end
      wait_settled(status, settled_ns);
      check_errors();

      // a write raised in the first cycle after the reset is refused while STALE
      reg_reset_assert();
      #(RESET_MIN_NS);
      fork
        reg_reset_release();
        begin
          wait (reg_rst_n);
          reg_write(ADDR_ROWS, 9);
        end
      join
      reg_read(ADDR_ROWS, value);
      read_status(status);
      if (value != 0)
        fail($sformatf("ROWS reads %0d after a write in the first cycle after reg_rst_n, which STALE refuses", value));
      expected_errors = 1 << ERR_WRITE_BUSY;
      wait_settled(status, settled_ns);
      check_errors();

      // mid-job, where the job continues, the registers reset and START is refused while STALE
      set_stalls(20, 20, 20, 20);
      job = random_job(200, 3, 0, 10);
      wait_idle(status);
      enqueue_job(job);
      start_job(job);
      value = 0;
      while (value == 0 && job_running) begin
        reg_read(ADDR_CHUNKS_DONE, value);
      end
      reg_reset_assert();
      #(RESET_MIN_NS);
      release_ns = $realtime;
      fork
        reg_reset_release();
        begin
          wait (reg_rst_n);
          read_status(status);
          if (!status[ST_BUSY] || !status[ST_STALE])
            fail($sformatf("STATUS 0x%x in the first access after reg_rst_n mid-job, expected STALE and BUSY", status));
        end
      join
      reg_read(ADDR_ERROR, value);
      if (value != 0)
        fail($sformatf("ERROR reads 0x%x right after reg_rst_n", value));
      reg_write(ADDR_CONTROL, 1);
      reg_write(ADDR_CHUNKS, 1);
      reg_read(ADDR_ROWS, value);
      if (value != 0)
        fail($sformatf("ROWS reads %0d after reg_rst_n mid-job", value));
      reg_read(ADDR_CHUNKS, value);
      if (value != 0)
        fail($sformatf("CHUNKS reads %0d after reg_rst_n mid-job (write while STALE must be refused)", value));
      expected_errors = (1 << ERR_START_BUSY) | (1 << ERR_WRITE_BUSY);
      wait_settled(status, settled_ns);
      $display("reset_reg: STATUS current %0.1f ns after reg_rst_n rose mid-job", settled_ns - release_ns);
      if (job_running && !status[ST_BUSY])
        fail("register side idle while the job still runs");
      finish_job(job);

      // during the drain with the result stream held off
      set_stalls(0, 0, 0, 90);
      job = random_job(6 * lanes, 1, 1, 10);
      wait_idle(status);
      enqueue_job(job);
      start_job(job);
      while (!result_tvalid && job_running)
        @(posedge clk);
      reg_reset_pulse();
      finish_job(job);
      set_stalls(0, 0, 0, 0);

      // no job appears after reg_rst_n alone, after odd and even START counts
      for (int n = 0; n < 4; n++) begin
        if (start_count % 2 == n % 2)
          run_job(random_job(random_range(1, 10), 1, n % 2, 10));
        $display("reset_reg: reg_rst_n alone while idle after %0d STARTs", start_count);
        reg_reset_pulse();
        wait_settled(status, settled_ns);
        if (status[ST_BUSY])
          fail($sformatf("BUSY after reg_rst_n alone while idle (STATUS 0x%x)", status));
        check_errors();
        run_job_offered(random_job(random_range(5, 40), 2, n % 2, 10));
      end

      // reg_rst_n alone after a completed job. A read raised in the first
      // reg_clk cycle after the pin rises is taken while the register side
      // still masks status messages, so it sees the reset values, and the
      // core's values come back with its status.
      case_name = "reg_rst_n alone after a job of R=20 K=3";
      run_job(random_job(20, 3, 0, 10));
      reg_read(ADDR_CHUNK_CYCLES, cycles_before);
      for (int n = 0; n < 3; n++) begin
        address = (n == 0) ? ADDR_STATUS : (n == 1) ? ADDR_CHUNKS_DONE : ADDR_CHUNK_CYCLES;
        reset_value = (n == 0) ? ((1 << ST_STALE) | (1 << ST_BUSY)) : 0;
        reg_reset_assert();
        #(RESET_MIN_NS);
        fork
          reg_reset_release();
          begin
            wait (reg_rst_n);
            reg_read(address, value);
          end
        join
        if (value != reset_value)
          fail($sformatf("register 0x%02x read in the first reg_clk cycle after reg_rst_n reads 0x%x, expected 0x%x",
                         address, value, reset_value));
        wait_settled(status, settled_ns);
        if (status != (1 << ST_DONE))
          fail($sformatf("STATUS reads 0x%x once STALE cleared, expected DONE alone (0x2)", status));
        reg_read(ADDR_CHUNKS_DONE, value);
        if (value != 3)
          fail($sformatf("CHUNKS_DONE reads %0d once STALE cleared, expected 3", value));
        reg_read(ADDR_CHUNK_CYCLES, value);
        if (value != cycles_before)
          fail($sformatf("CHUNK_CYCLES reads %0d once STALE cleared, expected %0d as before the reset", value, cycles_before));
        check_errors();
      end
      case_name = "";

      // reg_rst_n alone swept over a START crossing and a status crossing
      sweep(RESET_REG, 34, -27.0, 1.7, 1'b0);
      sweep(RESET_REG, 30, 0.2, 1.6, 1'b1);
      run_job(random_job(4 * lanes, 2, 1, 10));
    endtask

    // +test=reset_both
    task test_reset_both();
      Job job;
      logic [31:0] status;
      real settled_ns;
      int wait_cycles;
      int mode;

      load_both_codebooks();

      // from random points of random traffic
      for (int n = 0; n < 6; n++) begin
        set_stalls(random_range(0, 50), random_range(0, 50), random_range(0, 50), random_range(0, 70));
        job = random_job(random_range(20, 150), random_range(1, 3), n % 2, 10);
        wait_idle(status);
        enqueue_job(job);
        start_job(job);
        wait_cycles = random_range(10, 700 * job.chunks + 8 * job.rows);
        repeat (wait_cycles)
          @(posedge clk);
        mode = (n % 3 == 0) ? RESET_BOTH : RESET_OFFSET;
        apply_resets(mode, real'(random_range(-1800, 1800)) / 100.0);
        wait_settled(status, settled_ns);
        if (status[ST_BUSY])
          fail($sformatf("BUSY after both resets (STATUS 0x%x)", status));
        expected_errors = 0;
        check_errors(~(1 << ERR_JOB_ABORTED));
        set_stalls(10, 10, 10, 10);
        run_job_offered(random_job(random_range(1, 60), random_range(1, 2), random_range(0, 1), 10), 40);
      end
      set_stalls(0, 0, 0, 0);

      sweep(RESET_BOTH, 34, -27.0, 1.7, 1'b0);
      sweep(RESET_OFFSET, 20, -27.0, 2.9, 1'b0, 1'b1);
      sweep(RESET_BOTH, 30, 0.2, 1.6, 1'b1);
      run_job(random_job(4 * lanes, 2, 0, 10));
    endtask


    // +test=model_case
    function bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    task test_model_case();
      string directory;
      string names [7];
      Job job;
      codebook_t content;
      int rows;
      int chunks;
      int slot;
      int count;
      logic [128:0] reference_beat;

      directory = "tests/cases/model_case";
      void'($value$plusargs("case_dir=%s", directory));
      names = '{"job.hex", "codebook.hex", "act.hex", "index.hex", "outlier.hex", "outlier_count.hex", "expected.hex"};
      foreach (names[n])
        if (!file_exists({directory, "/", names[n]}))
          abort_run($sformatf("case file %s/%s is missing", directory, names[n]));
      $readmemh({directory, "/job.hex"}, case_job);
      $readmemh({directory, "/codebook.hex"}, case_codebook);
      $readmemh({directory, "/act.hex"}, case_act);
      $readmemh({directory, "/index.hex"}, case_index);
      $readmemh({directory, "/outlier_count.hex"}, case_outlier_count);
      $readmemh({directory, "/outlier.hex"}, case_outlier);
      $readmemh({directory, "/expected.hex"}, case_expected);
      rows = int'(case_job[0]);
      chunks = int'(case_job[1]);
      slot = int'(case_job[2]);
      count = int'(case_outlier_count[0]);
      $display("model_case: R=%0d K=%0d slot=%0d, %0d outlier beats", rows, chunks, slot, count);
      if (rows < 1 || rows > 1024 || chunks < 1 || chunks > 128 || rows * chunks > 16384 || slot > 1 || count < chunks || count > 65536)
        abort_run("case job.hex or outlier_count.hex out of the range this bench reads");

      for (int n = 0; n < 128; n++)
        content[n] = case_codebook[n];
      load_both_codebooks();
      load_codebook(slot, content);

      job = new_job(rows, chunks, slot);
      for (int n = 0; n < rows * chunks; n++)
        job.index_beats.push_back({(n % rows) == rows - 1, case_index[n]});
      for (int n = 0; n < 8 * chunks; n++)
        job.act_beats.push_back({n % 8 == 7, 2'b00, case_act[n]});
      for (int n = 0; n < count; n++)
        job.outlier_beats.push_back({case_outlier[n][64], case_outlier[n][63:0]});
      compute_expected(job);

      // the bench's model against the reference model, then the reference drives the check
      foreach (job.expected[b]) begin
        reference_beat = {b == job.expected.size() - 1, case_expected[b]};
        if (job.expected[b] !== reference_beat)
          fail($sformatf("bench model and reference_beat model differ at result beat %0d: bench %s, reference_beat %s",
                         b, lanes_text(job.expected[b][127:0]), lanes_text(reference_beat[127:0])));
        job.expected[b] = reference_beat;
      end
      set_stalls(10, 10, 10, 10);
      run_job(job);
    endtask

    // +test=random
    task test_random();
      Job job;
      Job second;
      act_beat_list_t beats;
      act_beat_list_t tail;
      codebook_t content;
      int rows;
      int chunks;
      int slot;
      int mode;
      logic [31:0] status;

      load_both_codebooks();
      for (int n = 0; n < 10; n++) begin
        set_stalls(random_range(0, 60), random_range(0, 60), random_range(0, 60), random_range(0, 75));
        case (random_range(0, 4))
          0: rows = random_range(1, 2 * lanes);
          1, 2: rows = random_range(1, 120);
          default: rows = random_range(100, 260);
        endcase
        chunks = random_range(1, 3);
        slot = random_range(0, 1);
        mode = random_range(0, 9);
        if (mode > ROWS_LOW_SET)
          mode = ROWS_UNIFORM;
        job = new_job(rows, chunks, slot);
        add_index_rows(job, mode);
        add_random_vectors(job);
        add_random_outliers(job, random_range(0, 60), random_range(0, 1) == 1, 1'b1, random_range(0, 30));

        // load the other slot between the first two vectors
        if (chunks >= 2 && random_range(0, 2) == 0) begin
          content = random_codebook();
          tail.delete();
          for (int b = 8; b < job.act_beats.size(); b++)
            tail.push_back(job.act_beats[b]);
          while (job.act_beats.size() > 8)
            void'(job.act_beats.pop_back());
          beats = codebook_beats(1 - slot, content);
          foreach (beats[b])
            job.act_beats.push_back(beats[b]);
          foreach (tail[b])
            job.act_beats.push_back(tail[b]);
          for (int b = 0; b < 128; b++)
            codebook_model[1 - slot][b] = content[b];
        end
        compute_expected(job);

        case (random_range(0, 2))
          0: run_job(job);
          1: run_job_offered(job, random_range(5, 100));
          default: begin
            second = random_job(random_range(1, 80), random_range(1, 2), random_range(0, 1), random_range(0, 40));
            wait_idle(status);
            enqueue_job(job);
            enqueue_job(second);
            start_job(job);
            finish_job(job);
            start_job(second);
            finish_job(second);
          end
        endcase
      end
    endtask

  endclass

  Bench bench;

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0)
      period_ns = 0.833;
    seed_generators(seed);
    bench = new;
    if (test_name.substr(0, 4) == "reset")
      reg_phase_ns = 0.9 + real'(random_range(0, 2999)) / 1000.0;
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "reset_core", "reset_reg", "reset_both": watchdog_ns = 400000.0;
      default: watchdog_ns = 200000.0;
    endcase

    fork
      run_clk();
      run_reg_clk();
    join_none

    bench.initial_reset();
    case (test_name)
      "workload": bench.test_workload();
      "merge": bench.test_merge();
      "stalls": bench.test_stalls();
      "small": bench.test_small();
      "chunks": bench.test_chunks();
      "errors": bench.test_errors();
      "reset_core": bench.test_reset_core();
      "reset_reg": bench.test_reset_reg();
      "reset_both": bench.test_reset_both();
      "model_case": bench.test_model_case();
      // Sign-off takes at most twelve bench runs, so one run can go through
      // several seeds in turn (+rounds), the seed rising by one each round.
      "random":
        for (int round = 0; round < rounds; round++) begin
          if (round > 0)
            seed_generators(seed + round);
          bench.test_random();
        end
      "outlier_tail": bench.test_outlier_tail();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase

    // nothing may be left over
    repeat (100)
      @(posedge clk);
    if (result_expected.size() != 0)
      fail($sformatf("%0d expected result beats never arrived", result_expected.size()));
    if (index_queue.size() != 0 || act_queue.size() != 0 || outlier_queue.size() != 0)
      fail($sformatf("beats never taken: index %0d, activation and codebook %0d, outlier %0d",
                     index_queue.size(), act_queue.size(), outlier_queue.size()));
    monitor_summary();
    $display("%s: %0d jobs started, %0d result beats, %0.1f us simulated", test_name, start_count, result_taken, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, error_count);
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog at %0.1f ns, the run hung", test_name, $realtime);
    $finish;
  end

endmodule
