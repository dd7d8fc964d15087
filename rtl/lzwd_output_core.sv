// ============================================================================
// lzwd_output_core.sv  Reversal stacks and output packer
// ============================================================================

module lzwd_output_core #(
  parameter int STREAMS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Engine
  input  logic [STREAMS-1:0]      push_valid,
  input  logic [STREAMS-1:0]      push_two,
  input  logic [STREAMS-1:0][7:0] push_byte0,
  input  logic [STREAMS-1:0][7:0] push_byte1,
  input  logic [STREAMS-1:0]      push_string_end,
  input  logic [STREAMS-1:0]      job_end,
  input  logic [STREAMS-1:0]      job_error,
  output logic [STREAMS-1:0]      stack_room,

  // Output crossing
  output logic                    pk_valid,
  input  logic                    pk_ready,
  output logic [63:0]             pk_data,
  output logic [7:0]              pk_keep,
  output logic                    pk_last,
  output logic [2:0]              pk_dest,
  output logic                    pk_error,

  output logic                    output_busy
);

  logic [STREAMS-1:0]        ready_next;
  logic [STREAMS-1:0]        active_next;
  logic [STREAMS-1:0]        write_next;
  logic [STREAMS-1:0][7:0]   free_level;
  logic [STREAMS-1:0]        drain_grant;
  logic [STREAMS-1:0]        grant_copy;
  logic [STREAMS-1:0]        item_marker;
  logic [STREAMS-1:0]        item_error;
  logic [STREAMS-1:0][3:0]   item_first;
  logic [STREAMS-1:0][3:0]   item_last;
  logic [STREAMS-1:0][127:0] drain_data;
  logic [STREAMS-1:0]        holding;
  logic                      packer_busy;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stack
    lzwd_stack u_stack (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .push_valid      (push_valid[s]),
      .push_two        (push_two[s]),
      .push_byte0      (push_byte0[s]),
      .push_byte1      (push_byte1[s]),
      .push_string_end (push_string_end[s]),
      .job_end         (job_end[s]),
      .job_error       (job_error[s]),
      .stack_room      (stack_room[s]),
      .ready_next      (ready_next[s]),
      .active_next     (active_next[s]),
      .write_next      (write_next[s]),
      .free_level      (free_level[s]),
      .drain_grant     (drain_grant[s]),
      .grant_copy      (grant_copy[s]),
      .item_marker     (item_marker[s]),
      .item_error      (item_error[s]),
      .item_first      (item_first[s]),
      .item_last       (item_last[s]),
      .drain_data      (drain_data[s]),
      .holding         (holding[s])
    );
  end

  lzwd_packer #(
    .STREAMS (STREAMS)
  ) u_packer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ready_next    (ready_next),
    .active_next   (active_next),
    .write_next    (write_next),
    .free_level    (free_level),
    .drain_grant   (drain_grant),
    .grant_copy    (grant_copy),
    .item_marker   (item_marker),
    .item_error    (item_error),
    .item_first    (item_first),
    .item_last     (item_last),
    .drain_data    (drain_data),
    .stack_holding (holding),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_data       (pk_data),
    .pk_keep       (pk_keep),
    .pk_last       (pk_last),
    .pk_dest       (pk_dest),
    .pk_error      (pk_error),
    .packer_busy   (packer_busy)
  );

  // Pushes and markers of this cycle count, to cover the hand-over
  assign output_busy = (|holding) | (|push_valid) | (|job_end) | packer_busy;

endmodule
