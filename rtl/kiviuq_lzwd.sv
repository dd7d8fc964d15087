// ============================================================================
// kiviuq_lzwd.sv  Kiviuq-LZWD six-stream LZW decoder top
// ============================================================================

module kiviuq_lzwd #(
  parameter int STREAMS     = 7,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,

  input  logic [63:0]            s_axis_tdata,
  input  logic [7:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [2:0]             s_axis_tdest,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  output logic [STREAMS-1:0]     s_axis_room,

  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [2:0]             m_axis_tdest,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic                   sb_enable,
  output logic                   sb_idle,
  output logic [STREAMS-1:0]     sb_done,
  output logic [STREAMS-1:0]     sb_error,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DEPTH       = 8;
  localparam int FREE        = $clog2(DEPTH) + 1;
  localparam int BEAT        = 74;
  localparam int INPUT_BEAT  = BEAT + 3;
  localparam int OUTPUT_BEAT = 77;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic arst_n;
  logic core_rst;
  logic fab_rst;

  assign arst_n = core_rst_n & fab_rst_n;

  lzwd_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (arst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  lzwd_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .arst_n    (arst_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst)
  );

  // ==========================================================================
  // Input path
  // ==========================================================================

  logic                              input_enable;
  logic                              input_ready;
  logic                              slice_valid;
  logic [INPUT_BEAT-1:0]             slice_beat;
  logic                              slice_take;
  logic                              skid_valid;
  logic [2:0]                        skid_dest;
  logic [STREAMS-1:0]                stream_write;
  logic [STREAMS-1:0][FREE-1:0]      stream_free;
  logic [STREAMS-1:0]                room;
  logic                              input_busy;

  lzwd_input_slice #(
    .WIDTH (INPUT_BEAT)
  ) u_input_slice (
    .clk        (fab_clk),
    .rst        (fab_rst),
    .scan_en    (scan_en),
    .enable     (input_enable),
    .in_valid   (s_axis_tvalid),
    .in_beat    ({s_axis_tdest, s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .in_ready   (input_ready),
    .out_valid  (slice_valid),
    .out_beat   (slice_beat),
    .out_take   (slice_take),
    .skid_valid (skid_valid),
    .skid_dest  (skid_dest)
  );

  // The handshake outputs are forced low after their registers while either
  // domain is in reset. That reset-to-port path has a timing exception, so
  // it must stay a plain AND.
  assign s_axis_tready = input_ready & !core_rst & !fab_rst;

  lzwd_unpacker #(
    .STREAMS (STREAMS),
    .DEPTH   (DEPTH)
  ) u_unpacker (
    .clk         (fab_clk),
    .rst         (fab_rst),
    .enable      (input_enable),
    .beat_valid  (slice_valid),
    .beat_dest   (slice_beat[BEAT +: 3]),
    .beat_take   (slice_take),
    .skid_valid  (skid_valid),
    .skid_dest   (skid_dest),
    .accept      (s_axis_tvalid & input_ready),
    .accept_dest (s_axis_tdest),
    .free        (stream_free),
    .write       (stream_write),
    .room        (room),
    .busy        (input_busy)
  );

  assign s_axis_room = room & {STREAMS{!core_rst & !fab_rst}};

  // ==========================================================================
  // Stream buffers
  // ==========================================================================

  logic [STREAMS-1:0]                buf_valid;
  logic [STREAMS-1:0][63:0]          buf_data;
  logic [STREAMS-1:0][7:0]           buf_keep;
  logic [STREAMS-1:0]                buf_last;
  logic [STREAMS-1:0]                buf_user;
  logic [STREAMS-1:0]                buf_pop;
  logic [STREAMS-1:0]                buf_empty;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    lzwd_async_fifo #(
      .WIDTH (BEAT),
      .DEPTH (DEPTH)
    ) u_buffer (
      .scan_en     (scan_en),
      .write_clk   (fab_clk),
      .write_rst   (fab_rst),
      .write_valid (stream_write[s]),
      .write_data  (slice_beat[BEAT-1:0]),
      .write_free  (stream_free[s]),
      .read_clk    (core_clk),
      .read_rst    (core_rst),
      .read_pop    (buf_pop[s]),
      .read_valid  (buf_valid[s]),
      .read_data   ({buf_user[s], buf_last[s], buf_keep[s], buf_data[s]}),
      .read_empty  (buf_empty[s])
    );
  end

  // ==========================================================================
  // Decoder and output core
  // ==========================================================================

  logic [STREAMS-1:0]                push_valid;
  logic [STREAMS-1:0]                push_two;
  logic [STREAMS-1:0][7:0]           push_byte0;
  logic [STREAMS-1:0][7:0]           push_byte1;
  logic [STREAMS-1:0]                push_string_end;
  logic [STREAMS-1:0]                job_end;
  logic [STREAMS-1:0]                job_error;
  logic [STREAMS-1:0]                stack_room;
  logic                              decode_busy;
  logic                              output_busy;

  logic                              pk_valid;
  logic                              pk_ready;
  logic [63:0]                       pk_data;
  logic [7:0]                        pk_keep;
  logic                              pk_last;
  logic [2:0]                        pk_dest;
  logic                              pk_error;

  lzwd_decoder #(
    .STREAMS (STREAMS)
  ) u_decoder (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .buf_valid       (buf_valid),
    .buf_data        (buf_data),
    .buf_keep        (buf_keep),
    .buf_last        (buf_last),
    .buf_user        (buf_user),
    .buf_pop         (buf_pop),
    .push_valid      (push_valid),
    .push_two        (push_two),
    .push_byte0      (push_byte0),
    .push_byte1      (push_byte1),
    .push_string_end (push_string_end),
    .job_end         (job_end),
    .job_error       (job_error),
    .stack_room      (stack_room),
    .decode_busy     (decode_busy)
  );

  lzwd_output_core #(
    .STREAMS (STREAMS)
  ) u_output_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_two        (push_two),
    .push_byte0      (push_byte0),
    .push_byte1      (push_byte1),
    .push_string_end (push_string_end),
    .job_end         (job_end),
    .job_error       (job_error),
    .stack_room      (stack_room),
    .pk_valid        (pk_valid),
    .pk_ready        (pk_ready),
    .pk_data         (pk_data),
    .pk_keep         (pk_keep),
    .pk_last         (pk_last),
    .pk_dest         (pk_dest),
    .pk_error        (pk_error),
    .output_busy     (output_busy)
  );

  // ==========================================================================
  // Output path
  // ==========================================================================

  logic [FREE-1:0]                   output_free;
  logic                              output_valid;
  logic [OUTPUT_BEAT-1:0]            output_beat;
  logic                              output_pop;
  logic                              port_valid;
  logic                              port_error;
  logic                              delivered;

  assign pk_ready = (output_free != '0);

  lzwd_async_fifo #(
    .WIDTH (OUTPUT_BEAT),
    .DEPTH (DEPTH)
  ) u_output_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_rst   (core_rst),
    .write_valid (pk_valid & pk_ready),
    .write_data  ({pk_error, pk_dest, pk_last, pk_keep, pk_data}),
    .write_free  (output_free),
    .read_clk    (fab_clk),
    .read_rst    (fab_rst),
    .read_pop    (output_pop),
    .read_valid  (output_valid),
    .read_data   (output_beat),
    .read_empty  ()
  );

  lzwd_output_slice #(
    .WIDTH (OUTPUT_BEAT),
    .DATA  (64)
  ) u_output_slice (
    .clk       (fab_clk),
    .rst       (fab_rst),
    .scan_en   (scan_en),
    .in_valid  (output_valid),
    .in_beat   (output_beat),
    .in_pop    (output_pop),
    .out_valid (port_valid),
    .out_beat  ({port_error, m_axis_tdest, m_axis_tlast, m_axis_tkeep, m_axis_tdata}),
    .out_ready (m_axis_tready)
  );

  assign m_axis_tvalid = port_valid & !core_rst & !fab_rst;
  assign delivered     = port_valid & m_axis_tready & m_axis_tlast;

  // ==========================================================================
  // Sideband
  // ==========================================================================

  logic core_busy;

  assign core_busy = decode_busy | output_busy | (|buf_valid) | !(&buf_empty);

  lzwd_sideband #(
    .STREAMS (STREAMS)
  ) u_sideband (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .scan_en         (scan_en),
    .sb_enable       (sb_enable),
    .input_enable    (input_enable),
    .core_busy       (core_busy),
    .job_pushed      (pk_valid & pk_ready & pk_last),
    .job_pushed_dest (pk_dest),
    .fab_busy        (input_busy),
    .delivered       (delivered),
    .delivered_dest  (m_axis_tdest),
    .delivered_error (port_error),
    .sb_idle         (sb_idle),
    .sb_done         (sb_done),
    .sb_error        (sb_error)
  );

endmodule
