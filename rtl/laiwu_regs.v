// Register interface and the crossing between reg_clk and clk. The host port
// and the register file run on reg_clk. START crosses to the core as a toggle
// with the job words as qualified data, and the core answers with status
// messages under a request/acknowledge toggle pair. Each reset is synchronized
// into both domains, and around either reset both edge detectors follow their
// inputs without reporting an event, so a reset of one side alone creates no
// START and no status message.
module laiwu_regs #(
  parameter LANES = 16
) (
  // core domain
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  output wire        core_reset,
  output wire        core_reset_early,

  output reg         start,
  output reg  [10:0] start_rows,
  output reg  [15:0] start_chunks,
  output reg         start_slot,

  input  wire        status_busy,
  input  wire        status_done,
  input  wire [31:0] status_chunk_cycles,
  input  wire [15:0] status_chunks_done,

  input  wire        err_cb_slot_active,
  input  wire        err_tuser_reserved,
  input  wire        err_cb_tlast,
  input  wire        err_act_tlast,
  input  wire        err_index_tlast,
  input  wire        err_outlier_order,
  input  wire        err_outlier_range,

  // register domain
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata
);

  // Detector windows. A reset output follows its pin within 3 edges (4 if the
  // first stage goes metastable), a detector registers a toggle 2 to 4 edges
  // after it changes, and Treg/Tclk = 6. W is the core window:
  // - reg_rst_n clears start_toggle by 4 Treg after the pin rises, registered
  //   by the core 4 Tclk later, while the core's view of that reset can end
  //   2 Tclk after the pin: 2 + W >= 4*6 + 4, so W >= 26.
  // - The register side masks until (4 + REG_WINDOW) Treg after the later pin
  //   rises. The core's first message toggles after (3 + W) Tclk and is
  //   registered 2 Treg later: 3 + W + 2*6 > 6*6, so W > 21.
  // With both clocks at 10 ns the sums give 6 and 2. We use W = 40.
  // REG_WINDOW covers a core reset that begins as the register side leaves its
  // own reset: the core's cleared message toggle can be registered up to
  // 2 Treg before the register side sees CORE_RESET.
  localparam [5:0] CORE_WINDOW = 6'd40;
  localparam [1:0] REG_WINDOW = 2'd2;

  // Core domain ----------------------------------------------------------

  // resets seen by the core
  wire reg_reset_in_core_early;
  wire reg_reset_in_core;

  laiwu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  laiwu_reset_sync u_reg_reset_core_sync (
    .clk         (clk),
    .async_rst_n (reg_rst_n),
    .reset_early (reg_reset_in_core_early),
    .reset       (reg_reset_in_core)
  );

  // core detector mask
  wire       core_hold = core_reset | reg_reset_in_core_early | reg_reset_in_core;
  reg  [5:0] core_window;

  always @(posedge clk) begin
    if (core_hold) begin
      core_window <= CORE_WINDOW;
    end else if (core_window != 6'd0) begin
      core_window <= core_window - 6'd1;
    end
  end

  wire core_mask = core_hold | (core_window != 6'd0);

  // START toggle
  reg  start_toggle;
  wire start_sync;
  reg  start_seen;
  reg  start_reported;

  laiwu_sync u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_sync)
  );

  wire start_event = (start_sync != start_seen) & ~core_mask;

  always @(posedge clk) begin
    start_seen <= start_sync;
    start_reported <= start_seen;
    start <= start_event;
  end

  // The job words are held by the register side from START until the core
  // has reported taking it.
  reg [10:0] rows;
  reg [15:0] chunks;
  reg        slot;

  always @(posedge clk) begin
    if (start_event) begin
      start_rows <= rows;
      start_chunks <= chunks;
      start_slot <= slot;
    end
  end

  // error events waiting for a message
  wire [6:0] error_events = {
    err_outlier_range,
    err_outlier_order,
    err_index_tlast,
    err_act_tlast,
    err_cb_tlast,
    err_tuser_reserved,
    err_cb_slot_active
  };

  // status message
  reg         status_req;
  wire        status_ack;
  wire        ack_sync;
  reg  [50:0] message;
  reg  [6:0]  message_errors;
  reg  [6:0]  errors_pending;
  reg         fields_changed;
  reg         resend;

  laiwu_sync u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (ack_sync)
  );

  // start_reported moves with status_busy and status_done, so no message
  // shows the START taken while the job still reads idle.
  wire [50:0] fields = {
    status_busy,
    status_done,
    start_reported,
    status_chunk_cycles,
    status_chunks_done
  };

  wire link_idle = (status_req == ack_sync);
  wire news = fields_changed | resend | (errors_pending != 7'd0);
  wire send = link_idle & ~core_mask & news;

  always @(posedge clk) begin
    if (core_reset) begin
      status_req <= 1'b0;
      errors_pending <= 7'd0;
    end else if (send) begin
      status_req <= ~status_req;
      errors_pending <= error_events;
    end else begin
      errors_pending <= errors_pending | error_events;
    end
  end

  always @(posedge clk) begin
    fields_changed <= (fields != message);
  end

  always @(posedge clk) begin
    if (core_mask) begin
      resend <= 1'b1;
    end else if (send) begin
      resend <= 1'b0;
    end
  end

  // The message keeps its contents through a core reset: the toggle that the
  // reset clears can deliver it once more, and it must then read as before.
  // Its error bits are cleared once delivered, so a repeat adds none.
  always @(posedge clk) begin
    if (send) begin
      message <= fields;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      message_errors <= 7'd0;
    end else if (send) begin
      message_errors <= errors_pending;
    end else if (link_idle) begin
      message_errors <= 7'd0;
    end
  end

  // Register domain ------------------------------------------------------

  // resets seen by the register side
  wire reg_reset_early;
  wire reg_reset;
  wire core_reset_in_reg_early;
  wire core_reset_in_reg;

  laiwu_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .reset_early (reg_reset_early),
    .reset       (reg_reset)
  );

  laiwu_reset_sync u_core_reset_reg_sync (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .reset_early (core_reset_in_reg_early),
    .reset       (core_reset_in_reg)
  );

  wire core_in_reset = core_reset_in_reg_early | core_reset_in_reg;

  // register detector mask
  wire       reg_hold = reg_reset_early | reg_reset | core_in_reset;
  reg  [1:0] reg_window;

  always @(posedge reg_clk) begin
    if (reg_hold) begin
      reg_window <= REG_WINDOW;
    end else if (reg_window != 2'd0) begin
      reg_window <= reg_window - 2'd1;
    end
  end

  wire reg_mask = reg_hold | (reg_window != 2'd0);

  // status message receive
  wire req_sync;
  reg  status_seen;

  laiwu_sync u_req_sync (
    .clk (reg_clk),
    .d   (status_req),
    .q   (req_sync)
  );

  wire status_event = (req_sync != status_seen) & ~reg_mask;

  always @(posedge reg_clk) begin
    status_seen <= req_sync;
  end

  assign status_ack = status_seen;

  reg        job_busy_seen;
  reg        job_done_seen;
  reg        start_taken;
  reg [31:0] chunk_cycles_seen;
  reg [15:0] chunks_done_seen;

  wire capture_enable = reg_reset | status_event;
  wire capture_clk;

  laiwu_clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (reg_reset) begin
      job_busy_seen <= 1'b0;
      job_done_seen <= 1'b0;
      start_taken <= 1'b0;
      chunk_cycles_seen <= 32'd0;
      chunks_done_seen <= 16'd0;
    end else begin
      job_busy_seen <= message[50];
      job_done_seen <= message[49];
      start_taken <= message[48];
      chunk_cycles_seen <= message[47:16];
      chunks_done_seen <= message[15:0];
    end
  end

  // STALE until the first message after either reset
  reg stale;

  always @(posedge reg_clk) begin
    if (reg_hold) begin
      stale <= 1'b1;
    end else if (status_event) begin
      stale <= 1'b0;
    end
  end

  wire start_pending = start_toggle ^ start_taken;
  wire busy = stale | job_busy_seen | start_pending;

  // host port
  wire accept = reg_req & ~reg_ack & ~reg_reset_early & ~reg_reset;
  wire write = accept & reg_we;
  wire read = accept & ~reg_we;

  always @(posedge reg_clk) begin
    if (reg_reset_early) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= accept;
    end
  end

  // address decode
  wire       mapped = (reg_addr[15:6] == 10'd0);
  wire [3:0] word = reg_addr[5:2];

  wire select_control = mapped & (word == 4'd2);
  wire select_rows = mapped & (word == 4'd4);
  wire select_chunks = mapped & (word == 4'd5);
  wire select_slot = mapped & (word == 4'd6);
  wire select_error = mapped & (word == 4'd7);

  // START and configuration writes
  wire rows_ok = rows[10] ? (rows[9:0] == 10'd0) : (rows[9:0] != 10'd0);
  wire config_ok = rows_ok & (chunks != 16'd0);

  wire start_write = write & select_control & reg_wdata[0];
  wire start_refused_reset = start_write & core_in_reset;
  wire start_refused_busy = start_write & ~core_in_reset & busy;
  wire start_refused_config = start_write & ~core_in_reset & ~busy & ~config_ok;
  wire start_accepted = start_write & ~core_in_reset & ~busy & config_ok;

  wire config_write = write & (select_rows | select_chunks | select_slot);
  wire config_refused = config_write & busy;
  wire config_load = config_write & ~busy;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      start_toggle <= 1'b0;
    end else if (start_accepted) begin
      start_toggle <= ~start_toggle;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      rows <= 11'd0;
      chunks <= 16'd0;
      slot <= 1'b0;
    end else if (config_load) begin
      if (select_rows) begin
        rows <= reg_wdata[10:0];
      end
      if (select_chunks) begin
        chunks <= reg_wdata[15:0];
      end
      if (select_slot) begin
        slot <= reg_wdata[0];
      end
    end
  end

  // ERROR bits are sticky and cleared by writing 1. An event in the same
  // cycle as the clear keeps its bit set.
  reg [11:0] error;

  wire job_aborted = core_in_reset & ~stale & (job_busy_seen | start_pending);
  wire [6:0] core_errors = message_errors & {7{status_event}};

  wire [11:0] error_set = {
    job_aborted,
    core_errors,
    config_refused,
    start_refused_config,
    start_refused_reset,
    start_refused_busy
  };

  wire [11:0] error_clear = reg_wdata[11:0] & {12{write & select_error}};

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      error <= 12'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // read data
  localparam [31:0] ID = 32'h4C57_4756;

  reg [31:0] read_word;

  always @* begin
    read_word = 32'd0;
    if (mapped) begin
      case (word)
        4'd0: read_word = ID;
        4'd1: read_word = LANES;
        4'd3: read_word = {28'd0, stale, core_in_reset, job_done_seen, busy};
        4'd4: read_word = {21'd0, rows};
        4'd5: read_word = {16'd0, chunks};
        4'd6: read_word = {31'd0, slot};
        4'd7: read_word = {20'd0, error};
        4'd8: read_word = chunk_cycles_seen;
        4'd9: read_word = {16'd0, chunks_done_seen};
        default: read_word = 32'd0;
      endcase
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset_early | ~read) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_word;
    end
  end

endmodule
