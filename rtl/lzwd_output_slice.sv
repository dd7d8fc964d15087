// ============================================================================
// lzwd_output_slice.sv  Output register slice
// ============================================================================

module lzwd_output_slice #(
  parameter int WIDTH = 77,
  parameter int DATA  = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic             in_pop,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_beat,
  input  logic             out_ready
);

  logic beat_clk;

  assign in_pop = in_valid & (!out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid | (out_valid & !out_ready);
    end
  end

  lzwd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The fields above the data are reset, so that last, keep and dest are
  // known at the port after reset whatever the FIFO holds
  always_ff @(posedge beat_clk) begin
    out_beat[DATA-1:0] <= in_beat[DATA-1:0];
  end

  always_ff @(posedge beat_clk) begin
    if (rst)
      out_beat[WIDTH-1:DATA] <= '0;
    else
      out_beat[WIDTH-1:DATA] <= in_beat[WIDTH-1:DATA];
  end

endmodule
