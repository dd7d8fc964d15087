// ============================================================================
// lzwd_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module lzwd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Test bypass
  // In scan mode the reset comes straight from the port, so that the
  // synchronized reset net is controllable and the flops behind it shift.
  assign rst = scan_mode ? !arst_n : !stage2_n;

endmodule
