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
  logic port_rst;
  logic sync_rst;
  logic func_mode;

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
  // The selection is one kit cell that synthesis keeps, because a merged
  // form can leave the port reset structurally in the functional cone.
  assign port_rst  = !arst_n;
  assign sync_rst  = !stage2_n;
  assign func_mode = !scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (port_rst),
    .B1 (func_mode),
    .B2 (sync_rst),
    .Y  (rst)
  );

endmodule
