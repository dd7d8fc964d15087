// ============================================================================
// lzwd_sideband.sv  Input enable, done and idle flags
// ============================================================================

module lzwd_sideband #(
  parameter int STREAMS = 6
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               fab_clk,
  input  logic               fab_rst,
  input  logic               scan_en,

  input  logic               sb_enable,
  output logic               input_enable,

  input  logic               core_busy,
  input  logic               job_pushed,
  input  logic [2:0]         job_pushed_dest,

  input  logic               fab_busy,
  input  logic               delivered,
  input  logic [2:0]         delivered_dest,
  input  logic               delivered_error,

  output logic               sb_idle,
  output logic [STREAMS-1:0] sb_done,
  output logic [STREAMS-1:0] sb_error
);

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // ==========================================================================
  // Input enable
  // ==========================================================================

  logic enable_seen_low;
  logic enable_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_seen_low <= 1'b0;
      enable_core     <= 1'b0;
    end else begin
      enable_seen_low <= enable_seen_low | !sb_enable;
      enable_core     <= enable_seen_low & sb_enable;
    end
  end

  lzwd_sync u_enable_sync (
    .clk      (fab_clk),
    .async_in (enable_core),
    .sync_out (input_enable)
  );

  // ==========================================================================
  // Delivered jobs, fabric side
  // ==========================================================================

  logic [STREAMS-1:0][3:0] delivered_count;
  logic [STREAMS-1:0][3:0] delivered_gray;
  logic [STREAMS-1:0][7:0] error_ring;
  logic                    fab_busy_reg;
  logic                    delivered_clk;

  lzwd_clock_gate u_delivered_gate (
    .clk         (fab_clk),
    .enable      (fab_rst | delivered),
    .test_enable (scan_en),
    .gated_clk   (delivered_clk)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_fab
    logic       hit;
    logic [3:0] count_next;

    assign hit        = delivered & (delivered_dest == 3'(s));
    assign count_next = delivered_count[s] + 1'b1;

    always_ff @(posedge delivered_clk) begin
      if (fab_rst) begin
        delivered_count[s] <= '0;
        delivered_gray[s]  <= '0;
      end else if (hit) begin
        delivered_count[s] <= count_next;
        delivered_gray[s]  <= count_next ^ (count_next >> 1);
      end
    end

    always_ff @(posedge delivered_clk) begin
      if (hit) begin
        error_ring[s][delivered_count[s][2:0]] <= delivered_error;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_busy_reg <= 1'b0;
    end else begin
      fab_busy_reg <= fab_busy;
    end
  end

  // ==========================================================================
  // Done pulses, core side
  // ==========================================================================

  // Counts wrap at 16. At most 10 beats are pushed but not delivered (8 in
  // the output FIFO, 2 in fabric registers), and a pulse can be given in
  // every core cycle, so only a few delivered jobs wait for theirs.
  logic [STREAMS-1:0][3:0] delivered_sync;
  logic [STREAMS-1:0][3:0] reported_count;
  logic [STREAMS-1:0][3:0] pushed_count;
  logic [STREAMS-1:0]      done_next;
  logic [STREAMS-1:0]      job_pending;
  logic                    fab_busy_sync;
  logic                    report_clk;

  // Report clock gate
  // The counts move only with a pushed or delivered job, and the flags fall
  // on the edge after their pulse.
  lzwd_clock_gate u_report_gate (
    .clk         (core_clk),
    .enable      (core_rst | job_pushed | (done_next != '0) | (sb_done != '0)),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_core
    logic push_hit;

    lzwd_sync #(
      .WIDTH (4)
    ) u_delivered_sync (
      .clk      (core_clk),
      .async_in (delivered_gray[s]),
      .sync_out (delivered_sync[s])
    );

    assign done_next[s]   = (gray_to_bin(delivered_sync[s]) != reported_count[s]);
    assign push_hit       = job_pushed & (job_pushed_dest == 3'(s));
    assign job_pending[s] = (pushed_count[s] != reported_count[s]);

    // The ring entry was written with the count that the synchronizer now
    // shows, so it is stable when it is read here.
    always_ff @(posedge report_clk) begin
      if (core_rst) begin
        reported_count[s] <= '0;
        pushed_count[s]   <= '0;
        sb_done[s]        <= 1'b0;
        sb_error[s]       <= 1'b0;
      end else begin
        reported_count[s] <= reported_count[s] + 4'(done_next[s]);
        pushed_count[s]   <= pushed_count[s] + 4'(push_hit);
        sb_done[s]        <= done_next[s];
        sb_error[s]       <= done_next[s] & error_ring[s][reported_count[s][2:0]];
      end
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  lzwd_sync u_busy_sync (
    .clk      (core_clk),
    .async_in (fab_busy_reg),
    .sync_out (fab_busy_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sb_idle <= 1'b0;
    end else begin
      sb_idle <= !(core_busy | fab_busy_sync | (|job_pending));
    end
  end

endmodule
