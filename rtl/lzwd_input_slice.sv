// ============================================================================
// lzwd_input_slice.sv  Input register slice with skid beat
// ============================================================================

module lzwd_input_slice #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_beat,
  input  logic             out_take,

  output logic             skid_valid,
  output logic [2:0]       skid_dest
);

  // The stream number sits in the top three bits of a beat
  logic [WIDTH-1:0] skid_beat;

  logic accept;
  logic out_load;
  logic skid_load;
  logic skid_valid_next;
  logic out_clk;
  logic skid_clk;

  assign accept          = in_valid & in_ready;
  assign out_load        = (accept | skid_valid) & (!out_valid | out_take);
  assign skid_load       = accept & out_valid & !out_take;
  assign skid_valid_next = skid_load | (skid_valid & !out_take);

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= enable & !skid_valid_next;
      out_valid  <= accept | skid_valid | (out_valid & !out_take);
      skid_valid <= skid_valid_next;
    end
  end

  // Beat registers
  lzwd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : in_beat;
  end

  lzwd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  assign skid_dest = skid_beat[WIDTH-1 -: 3];

endmodule
