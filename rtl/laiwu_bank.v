// Table bank: one 256x32 macro shared by the builder's writes and the lookup reads.
// The builder's write is registered beside the macro before the select, so its
// hold delay stays off the lookup address path, which runs straight from the
// crossbar's arbiter to the pins. The read word goes to the crossbar unregistered.
module laiwu_bank (
  input  wire        clk,
  input  wire        reset,

  input  wire        table_we,
  input  wire [7:0]  table_addr,
  input  wire [31:0] table_wdata,

  input  wire        read_enable,
  input  wire [7:0]  read_addr,
  output wire [31:0] read_data
);

  reg        write_enable;
  reg [7:0]  write_addr;
  reg [31:0] write_data;

  wire        sram_ce;
  wire [7:0]  sram_addr;

  // table write register
  always @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= table_we;
    end
  end

  always @(posedge clk) begin
    write_addr <= table_addr;
    write_data <= table_wdata;
  end

  // write/read select
  assign sram_ce = write_enable | read_enable;
  assign sram_addr = write_enable ? write_addr : read_addr;

  laiwu_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_enable),
    .addr  (sram_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  // checks
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_enable && read_enable));
    end
  end

endmodule
