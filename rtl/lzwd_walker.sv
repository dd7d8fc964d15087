// ============================================================================
// lzwd_walker.sv  Chain engine state of one stream
// ============================================================================

module lzwd_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        code_valid,
  input  logic        code_end,
  input  logic        code_error,
  input  logic        code_root,
  input  logic        code_kwk,
  input  logic        code_create,
  input  logic [11:0] code_value,
  input  logic [11:0] code_entry,
  output logic        code_pop,

  input  logic        stack_room,
  output logic        push_valid,
  output logic        push_two,
  output logic [7:0]  push_byte0,
  output logic [7:0]  push_byte1,
  output logic        push_string_end,
  output logic        job_end,
  output logic        job_error,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_bypass,
  output logic        request_urgent,
  input  logic        grant,

  output logic        return_ready,
  output logic        return_write,
  output logic        return_bank,
  input  logic        returning,
  input  logic        advance,
  input  logic [11:0] data_prefix,
  input  logic [7:0]  data_suffix,
  input  logic [7:0]  data_first,
  input  logic        data_root,

  output logic        write_pending,
  output logic [11:0] entry_address,
  output logic [27:0] entry_word,

  output logic        busy
);

  // reads of one string before error E4
  localparam logic [11:0] READ_LIMIT = 12'd3838;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic gate_enable;

  assign gate_enable = rst | busy;

  lzwd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  logic        waiting;
  logic        in_flight;
  logic        first_read;
  logic        flushing;
  logic [11:0] pending_address;
  logic [11:0] previous_code;
  logic [7:0]  previous_first;
  logic [11:0] read_count;
  logic        read_limit;
  logic [2:0]  age;
  logic        entry_valid;
  logic [11:0] entry_prefix;
  logic [7:0]  entry_suffix;
  logic [7:0]  entry_first;

  logic        write_later;

  logic        previous_root;
  logic        idle;
  logic        code_reads;
  logic        start;
  logic        discard_code;
  logic        close_job;
  logic        start_root;
  logic        start_kwk;
  logic        start_walk;
  logic        issue_waiting;
  logic        walk_error;
  logic        walk_more;
  logic        first_data;
  logic        create;

  assign idle          = !waiting & !in_flight;
  assign code_reads    = code_valid & !code_end & !code_root & !(code_kwk & previous_root);

  // ==========================================================================
  // Requests to the scheduler
  // ==========================================================================

  // A KwK code asks for the previous code in its start cycle. That read is
  // never served from the entry register, because the register takes entry N
  // in the same cycle, before the bypass data would be selected.
  assign request         = stack_room & (waiting | (idle & !flushing & code_reads));
  assign request_address = waiting ? pending_address : (code_kwk ? previous_code : code_value);
  assign request_bypass  = entry_valid & (waiting ? (pending_address == entry_address) : (!code_kwk & (code_value == entry_address)));
  assign request_urgent  = (age == 3'd7);

  assign return_ready = stack_room & !read_limit;
  assign return_write = first_read & code_create;
  assign return_bank  = code_entry[11];

  // ==========================================================================
  // Code start, data cycle and markers
  // ==========================================================================

  assign start         = idle & code_valid;
  assign discard_code  = start & flushing & !code_end;
  assign close_job     = start & code_end & stack_room;
  assign start_root    = start & !flushing & !code_end & code_root & stack_room;
  assign start_kwk     = start & !flushing & !code_end & code_kwk & stack_room;
  assign start_walk    = idle & request & grant & !code_kwk;
  assign issue_waiting = waiting & grant;

  // A walk stopped by E4 leaves the bytes already pushed for its string
  // without a string end, ahead of the error marker.
  assign walk_error = returning & read_limit & !data_root;
  assign walk_more  = returning & !read_limit & !data_root;
  assign first_data = returning & first_read;
  assign create     = (first_data & code_create) | (start_root & code_create) | start_kwk;

  assign code_pop = discard_code | close_job | start_root | start_kwk | first_data;

  always_comb begin
    push_valid      = 1'b0;
    push_two        = 1'b0;
    push_byte0      = data_suffix;
    push_byte1      = data_prefix[7:0];
    push_string_end = 1'b0;
    if (returning) begin
      push_valid      = !walk_error;
      push_two        = data_root;
      push_string_end = data_root;
    end else if (start_root) begin
      push_valid      = 1'b1;
      push_byte0      = code_value[7:0];
      push_string_end = 1'b1;
    end else if (start_kwk) begin
      push_valid      = 1'b1;
      push_two        = previous_root;
      push_byte0      = previous_first;
      push_byte1      = previous_code[7:0];
      push_string_end = previous_root;
    end
  end

  assign job_end   = close_job;
  assign job_error = code_error | flushing;

  // ==========================================================================
  // Walk state
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      waiting    <= 1'b0;
      in_flight  <= 1'b0;
      first_read <= 1'b0;
      flushing   <= 1'b0;
    end else begin
      if (returning) begin
        in_flight  <= walk_more & advance;
        waiting    <= walk_more & !advance;
        first_read <= 1'b0;
      end else if (issue_waiting) begin
        waiting   <= 1'b0;
        in_flight <= 1'b1;
      end else if (start_walk) begin
        in_flight  <= 1'b1;
        first_read <= 1'b1;
      end else if (start_kwk) begin
        waiting   <= !previous_root & !grant;
        in_flight <= grant;
      end
      if (walk_error)
        flushing <= 1'b1;
      else if (close_job)
        flushing <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (returning)
      pending_address <= data_prefix;
    else if (start_kwk)
      pending_address <= previous_code;
  end

  // The flag rises with the 3,837th read, so it is ready in the data cycle of
  // the 3,838th, the last read allowed.
  always_ff @(posedge gated_clk) begin
    if (idle) begin
      read_count <= 12'd0;
      read_limit <= 1'b0;
    end else if (returning) begin
      read_count <= read_count + 12'd1;
      read_limit <= (read_count == READ_LIMIT - 12'd2);
    end
  end

  // previous code and the first byte of its string
  always_ff @(posedge gated_clk) begin
    if (start_root | start_kwk | first_data) begin
      previous_code <= code_value;
      previous_root <= code_root;
    end
    if (start_root)
      previous_first <= code_value[7:0];
    else if (first_data)
      previous_first <= data_first;
  end

  // waiting age
  always_ff @(posedge gated_clk) begin
    if (rst)
      age <= 3'd0;
    else if (request & !grant & (age != 3'd7))
      age <= age + 3'd1;
    else if (!request | grant)
      age <= 3'd0;
  end

  // ==========================================================================
  // Newest entry and its write
  // ==========================================================================

  // The newest entry stays here after its write, so a later read of it is
  // served from this register as well. The write of a KwK entry waits one
  // more cycle when the read of the previous code was issued with it, since
  // that read takes the bank in the following cycle.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid   <= 1'b0;
      write_pending <= 1'b0;
      write_later   <= 1'b0;
    end else begin
      write_later   <= start_kwk & grant;
      write_pending <= (create & !(start_kwk & grant)) | write_later;
      if (create)
        entry_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (create) begin
      entry_address <= code_entry;
      entry_prefix  <= previous_code;
      entry_first   <= previous_first;
      if (returning)
        entry_suffix <= data_first;
      else if (start_kwk)
        entry_suffix <= previous_first;
      else
        entry_suffix <= code_value[7:0];
    end
  end

  assign entry_word = {entry_first, entry_suffix, entry_prefix};

  assign busy = waiting | in_flight | flushing | write_pending | write_later | code_valid;

  // ==========================================================================
  // Read spacing check
  // ==========================================================================

  // Successive reads of the stream must be at most four cycles apart. A gap
  // is not counted when the stack was full, another stream or the bank write
  // took the read's cycle, or the stream had no read to make.
  logic       read_issued;
  logic       read_stalled;
  logic [2:0] read_gap;
  logic       gap_excused;

  assign read_issued  = grant | (returning & walk_more & advance);
  assign read_stalled = !stack_room | (request & !grant) | (returning & walk_more & !advance) | (idle & !(code_reads & !flushing));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_gap    <= 3'd0;
      gap_excused <= 1'b1;
    end else if (read_issued) begin
      read_gap    <= 3'd1;
      gap_excused <= 1'b0;
    end else begin
      if (read_gap != 3'd7)
        read_gap <= read_gap + 3'd1;
      gap_excused <= gap_excused | read_stalled;
    end
  end

  always @(posedge clk) begin
    if (!rst & read_issued & !gap_excused)
      assert (read_gap <= 3'd4);
    if (!rst)
      assert (!(write_later & create));
  end

endmodule
