// ============================================================================
// lzwd_decoder.sv  Code extractors and chain engine
// ============================================================================

module lzwd_decoder #(
  parameter int STREAMS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [STREAMS-1:0]       buf_valid,
  input  logic [STREAMS-1:0][63:0] buf_data,
  input  logic [STREAMS-1:0][7:0]  buf_keep,
  input  logic [STREAMS-1:0]       buf_last,
  input  logic [STREAMS-1:0]       buf_user,
  output logic [STREAMS-1:0]       buf_pop,

  output logic [STREAMS-1:0]       push_valid,
  output logic [STREAMS-1:0]       push_two,
  output logic [STREAMS-1:0][7:0]  push_byte0,
  output logic [STREAMS-1:0][7:0]  push_byte1,
  output logic [STREAMS-1:0]       push_string_end,
  output logic [STREAMS-1:0]       job_end,
  output logic [STREAMS-1:0]       job_error,
  input  logic [STREAMS-1:0]       stack_room,

  output logic                     decode_busy
);

  logic [STREAMS-1:0]       code_valid;
  logic [STREAMS-1:0]       code_end;
  logic [STREAMS-1:0]       code_error;
  logic [STREAMS-1:0]       code_root;
  logic [STREAMS-1:0]       code_kwk;
  logic [STREAMS-1:0]       code_create;
  logic [STREAMS-1:0][11:0] code_value;
  logic [STREAMS-1:0][11:0] code_entry;
  logic [STREAMS-1:0]       code_pop;
  logic [STREAMS-1:0]       extractor_busy;
  logic                     engine_busy;

  // ==========================================================================
  // Extractors
  // ==========================================================================

  for (genvar s = 0; s < STREAMS; s++) begin : g_extractor
    lzwd_extractor u_extractor (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .buf_valid   (buf_valid[s]),
      .buf_data    (buf_data[s]),
      .buf_keep    (buf_keep[s]),
      .buf_last    (buf_last[s]),
      .buf_user    (buf_user[s]),
      .buf_pop     (buf_pop[s]),
      .code_valid  (code_valid[s]),
      .code_end    (code_end[s]),
      .code_error  (code_error[s]),
      .code_root   (code_root[s]),
      .code_kwk    (code_kwk[s]),
      .code_create (code_create[s]),
      .code_value  (code_value[s]),
      .code_entry  (code_entry[s]),
      .code_pop    (code_pop[s]),
      .busy        (extractor_busy[s])
    );
  end

  // ==========================================================================
  // Chain engine
  // ==========================================================================

  lzwd_engine #(
    .STREAMS (STREAMS)
  ) u_engine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .code_valid      (code_valid),
    .code_end        (code_end),
    .code_error      (code_error),
    .code_root       (code_root),
    .code_kwk        (code_kwk),
    .code_create     (code_create),
    .code_value      (code_value),
    .code_entry      (code_entry),
    .code_pop        (code_pop),
    .stack_room      (stack_room),
    .push_valid      (push_valid),
    .push_two        (push_two),
    .push_byte0      (push_byte0),
    .push_byte1      (push_byte1),
    .push_string_end (push_string_end),
    .job_end         (job_end),
    .job_error       (job_error),
    .busy            (engine_busy)
  );

  assign decode_busy = (buf_valid != '0) | (extractor_busy != '0) | engine_busy;

endmodule
