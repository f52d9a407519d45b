// Two-entry registered skid buffer at a stream input port
module laiwu_skid #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             reset_early,

  input  wire             s_valid,
  output reg              s_ready,
  input  wire [WIDTH-1:0] s_data,

  output reg              m_valid,
  input  wire             m_ready,
  output reg  [WIDTH-1:0] m_data
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire take_in = s_valid & s_ready;
  wire main_free = ~m_valid | m_ready;

  reg skid_valid_next;

  always @* begin
    if (skid_valid) begin
      skid_valid_next = ~main_free;
    end else begin
      skid_valid_next = take_in & ~main_free;
    end
  end

  // port ready
  always @(posedge clk) begin
    if (reset_early) begin
      s_ready <= 1'b0;
    end else begin
      s_ready <= ~skid_valid_next;
    end
  end

  // valid bits
  always @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (main_free) begin
        m_valid <= skid_valid | take_in;
      end
    end
  end

  // data
  always @(posedge clk) begin
    if (main_free & (skid_valid | take_in)) begin
      if (skid_valid) begin
        m_data <= skid_data;
      end else begin
        m_data <= s_data;
      end
    end
    if (take_in & ~main_free) begin
      skid_data <= s_data;
    end
  end

endmodule
