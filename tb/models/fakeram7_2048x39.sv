// ============================================================================
// fakeram7_2048x39.sv  Simulation model of the fakeram7_2048x39 macro
// ============================================================================

// Read data is registered on the clock edge and shows the old contents on a
// write. With the enable low the output is unknown, which is modelled as
// random data so that a design that uses it fails.
module fakeram7_2048x39 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [10:0]     addr_in,
  input  logic [38:0]    wd_in,
  output logic [38:0]    rd_out
);

  logic [38:0] memory [2048];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 39'({$urandom, $urandom});
    end
  end

endmodule
