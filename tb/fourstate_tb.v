// Four-state check: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [15:0] reg_addr = 16'h0;
  reg [31:0] reg_wdata = 32'h0;
  wire index_tready;
  wire act_tready;
  wire outlier_tready;
  wire result_tvalid;
  wire result_tlast;
  wire [127:0] result_tdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;
  integer unknown_count = 0;
  integer checks = 0;

  laiwu_gemv dut (
    .clk(clk),
    .rst_n(rst_n),
    .index_tvalid(1'b0),
    .index_tready(index_tready),
    .index_tdata(128'h0),
    .index_tlast(1'b0),
    .act_tvalid(1'b0),
    .act_tready(act_tready),
    .act_tdata(64'h0),
    .act_tuser(2'b00),
    .act_tlast(1'b0),
    .outlier_tvalid(1'b0),
    .outlier_tready(outlier_tready),
    .outlier_tdata(64'h0),
    .outlier_tlast(1'b0),
    .result_tvalid(result_tvalid),
    .result_tready(1'b1),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // 833 ps and 5 ns, at an odd offset
  always begin
    #0.417 clk = 1'b1;
    #0.416 clk = 1'b0;
  end

  initial begin
    #1.371;
    forever begin
      reg_clk = 1'b1;
      #2.5 reg_clk = 1'b0;
      #2.5;
    end
  end

  task check_outputs(input [8*24-1:0] phase);
    begin
      checks = checks + 1;
      if (^{index_tready, act_tready, outlier_tready, result_tvalid, result_tlast, reg_ack} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("UNKNOWN %0s at %0.3f ns: index_tready %b act_tready %b outlier_tready %b result_tvalid %b result_tlast %b reg_ack %b",
                   phase, $realtime, index_tready, act_tready, outlier_tready, result_tvalid, result_tlast, reg_ack);
      end
    end
  endtask

  initial begin
`ifdef FOURSTATE_RESET_OFF
    // a reset left off, to show that the check fails
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
`endif

    // in reset, after every synchronizer has acted
    #40;
    repeat (20) begin
      @(negedge clk);
      check_outputs("during reset");
    end
    #2.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // idle after reset, then one register read
    repeat (200) begin
      @(negedge clk);
      check_outputs("after reset");
    end
    @(negedge reg_clk);
    reg_addr = 16'h000C;
    reg_req = 1'b1;
    repeat (3) begin
      @(negedge reg_clk);
      check_outputs("register read");
    end
    reg_req = 1'b0;
    repeat (100) begin
      @(negedge clk);
      check_outputs("after the read");
    end

    if (unknown_count == 0)
      $display("FOURSTATE PASS: %0d checks, no control output unknown", checks);
    else
      $display("FOURSTATE FAIL: a control output was unknown in %0d of %0d checks", unknown_count, checks);
    $finish;
  end

endmodule
