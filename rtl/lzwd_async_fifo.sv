// ============================================================================
// lzwd_async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module lzwd_async_fifo #(
  parameter int WIDTH = 74,
  parameter int DEPTH = 8
) (
  input  logic                     scan_en,

  input  logic                     write_clk,
  input  logic                     write_rst,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_free,

  input  logic                     read_clk,
  input  logic                     read_rst,
  input  logic                     read_pop,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  output logic                     read_empty
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] gray_to_bin(input logic [ADDR:0] gray);
    logic [ADDR:0] bin;
    bin[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDR:0] write_bin;
  logic [ADDR:0] write_bin_next;
  logic [ADDR:0] write_bin_after;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_sync;
  logic [ADDR:0] read_bin_sync;

  logic          pointer_clk;
  logic          pointer_enable;

  assign write_bin_next = write_bin + 1'b1;

  // Pointer clock gate
  // A free count of DEPTH with no write means that the reader has caught
  // up and can move no further, so neither the pointer nor the count can
  // change.
  assign pointer_enable = write_rst | write_valid | (write_free != (ADDR + 1)'(DEPTH));

  lzwd_clock_gate u_pointer_gate (
    .clk         (write_clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (write_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  lzwd_sync #(
    .WIDTH (ADDR + 1)
  ) u_read_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // Free count
  // Registered, so that the writer's ready and the room flags start from a
  // flop. It counts every write at once and sees reads one cycle later.
  assign read_bin_sync   = gray_to_bin(read_gray_sync);
  assign write_bin_after = write_valid ? write_bin_next : write_bin;

  always_ff @(posedge pointer_clk) begin
    if (write_rst) begin
      write_free <= (ADDR + 1)'(DEPTH);
    end else begin
      write_free <= (ADDR + 1)'(DEPTH) - (write_bin_after - read_bin_sync);
    end
  end

  // Storage, one clock gate per word
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_write;
    logic             slot_clk;
    logic [WIDTH-1:0] word;

    assign slot_write = write_valid & (write_bin[ADDR-1:0] == ADDR'(slot));

    lzwd_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (slot_write | write_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= write_data;
    end

    assign storage[slot] = word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [ADDR:0] read_bin;
  logic [ADDR:0] read_bin_next;
  logic [ADDR:0] write_gray_sync;
  logic          read_load;
  logic          head_clk;
  logic          control_clk;

  lzwd_sync #(
    .WIDTH (ADDR + 1)
  ) u_write_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign read_empty    = (read_gray == write_gray_sync);
  assign read_load     = !read_empty & (!read_valid | read_pop);
  assign read_bin_next = read_bin + 1'b1;

  // Read control clock gate
  lzwd_clock_gate u_control_gate (
    .clk         (read_clk),
    .enable      (read_rst | !read_empty | read_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (read_rst) begin
      read_bin   <= '0;
      read_gray  <= '0;
      read_valid <= 1'b0;
    end else begin
      if (read_load) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      read_valid <= read_load | (read_valid & !read_pop);
    end
  end

  // Head register
  // The word is read across the crossing through a mux. It was written at
  // least two read edges before its pointer shows up, so it is stable here.
  lzwd_clock_gate u_head_gate (
    .clk         (read_clk),
    .enable      (read_load | read_rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    read_data <= storage[read_bin[ADDR-1:0]];
  end

  // Flow control checks
  always_ff @(posedge write_clk) begin
    if (!write_rst) begin
      assert (!write_valid || write_free != '0);
      assert (pointer_enable || read_bin_sync == write_bin);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst) begin
      assert (!read_pop || read_valid);
    end
  end

endmodule
