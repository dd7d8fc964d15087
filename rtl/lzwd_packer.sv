// ============================================================================
// lzwd_packer.sv  Shared output packer, stacks to 8-byte beats
// ============================================================================

module lzwd_packer #(
  parameter int STREAMS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Stacks
  input  logic [STREAMS-1:0]        ready_next,
  input  logic [STREAMS-1:0]        active_next,
  input  logic [STREAMS-1:0]        write_next,
  input  logic [STREAMS-1:0][7:0]   free_level,
  output logic [STREAMS-1:0]        drain_grant,
  output logic [STREAMS-1:0]        grant_copy,
  input  logic [STREAMS-1:0]        item_marker,
  input  logic [STREAMS-1:0]        item_error,
  input  logic [STREAMS-1:0][3:0]   item_first,
  input  logic [STREAMS-1:0][3:0]   item_last,
  input  logic [STREAMS-1:0][127:0] drain_data,
  input  logic [STREAMS-1:0]        stack_holding,

  // Output crossing
  output logic                      pk_valid,
  input  logic                      pk_ready,
  output logic [63:0]               pk_data,
  output logic [7:0]                pk_keep,
  output logic                      pk_last,
  output logic [2:0]                pk_dest,
  output logic                      pk_error,

  output logic                      packer_busy
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Stream choice
  // --------------------------------------------------------------------------

  // The grant of the next cycle is chosen here from the stacks' state after
  // this cycle and kept in registers, so that no path runs from one stack
  // through the choice into another stack.
  localparam int PASS_LIMIT = 7;

  // ahead[i][j], for i below j, is set when stream i has no more free space
  // than stream j, so ties go to the lower number. The flags are one cycle
  // old, which only shifts the choice between nearly equal stacks.
  logic [STREAMS-1:0][STREAMS-1:0] ahead;
  logic [STREAMS-1:0]              candidate;
  logic [STREAMS-1:0]              pick;
  logic [STREAMS-1:0]              due;
  logic [STREAMS-1:0]              due_first;
  logic [STREAMS-1:0]              choice;
  logic [STREAMS-1:0]              grant_next;
  logic [STREAMS-1:0][2:0]         passed;
  logic [STREAMS-1:0][2:0]         passed_now;
  logic [STREAMS-1:0]              pass_event;
  logic [STREAMS-1:0]              clear_event;
  logic [STREAMS-1:0]              overdue;
  logic [STREAMS-1:0]              grant;
  logic [2:0]                      reserved;
  logic                            credit;
  logic                            new_pick;
  logic                            grant_any;
  logic                            levels_moving;
  logic                            ahead_clk;
  logic                            choice_clk;
  logic                            choice_enable;

  // Level clock gate
  // Every empty stack shows a level of 8'hFF and equal levels set every
  // flag, so the flags are clocked only while a level or a flag differs.
  always_comb begin
    levels_moving = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      levels_moving = levels_moving | (free_level[i] != 8'hFF);
      for (int j = i + 1; j < STREAMS; j++)
        levels_moving = levels_moving | !ahead[i][j];
    end
  end

  lzwd_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (rst | levels_moving),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = i + 1; j < STREAMS; j++) begin
        if (rst)
          ahead[i][j] <= 1'b1;
        else
          ahead[i][j] <= free_level[i] <= free_level[j];
      end
    end
  end

  assign candidate = ready_next & ~write_next;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i && candidate[j] && ahead[j][i])
          pick[i] = 1'b0;
        if (j > i && candidate[j] && !ahead[i][j])
          pick[i] = 1'b0;
      end
    end
  end

  // Age bound. A stream with an entry that is passed over at PASS_LIMIT
  // picks is overdue, and the lowest overdue stream goes next, or nothing
  // while its write waits. A stream that has been picked needs PASS_LIMIT
  // more picks to be overdue again, and PASS_LIMIT is at least STREAMS - 1,
  // so no stream is passed over at more than PASS_LIMIT + STREAMS - 1 picks.
  assign due = ready_next & overdue;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      due_first[i] = due[i];
      for (int j = 0; j < i; j++)
        if (due[j])
          due_first[i] = 1'b0;
    end
  end

  assign choice = (|due) ? due_first & ~write_next : pick;

  // The item pop of this cycle is late and is left out, so a credit comes
  // back a cycle late
  assign credit = grant_any ? reserved < 3'(DEPTH - 1) : reserved < 3'(DEPTH);

  // Choice clock gate
  // A grant, a pass event, a cleared event flag or a pass count is only
  // ever held for a stack with a queue entry, and such a stack reports
  // holding. With no stack holding, every register here is at its reset
  // value and the next grant is empty.
  assign choice_enable = rst | (stack_holding != '0);

  lzwd_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (choice_enable),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  // A string in progress keeps the packer until its last word
  always_comb begin
    new_pick = 1'b0;
    if (!credit) begin
      grant_next = '0;
    end else if (|active_next) begin
      grant_next = active_next & ~write_next;
    end else begin
      grant_next = choice;
      new_pick = |choice;
    end
  end

  always_ff @(posedge choice_clk) begin
    if (rst)
      grant <= '0;
    else
      grant <= grant_next;
  end

  // Separate copies drive the stacks, one for their state and one for
  // their outputs to the choice
  always_ff @(posedge choice_clk) begin
    if (rst) begin
      drain_grant <= '0;
      grant_copy <= '0;
    end else begin
      drain_grant <= grant_next;
      grant_copy <= grant_next;
    end
  end

  // The pass counts are brought up to date a cycle late, from the events
  // of the last pick, to keep the choice off their adders
  always_ff @(posedge choice_clk) begin
    if (rst) begin
      pass_event <= '0;
      clear_event <= '1;
    end else begin
      pass_event <= ready_next & ~grant_next & {STREAMS{new_pick}};
      clear_event <= ~ready_next | grant_next;
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (clear_event[s])
        passed_now[s] = '0;
      else if (pass_event[s] && passed[s] != 3'(PASS_LIMIT))
        passed_now[s] = passed[s] + 3'd1;
      else
        passed_now[s] = passed[s];
      overdue[s] = passed_now[s] == 3'(PASS_LIMIT);
    end
  end

  always_ff @(posedge choice_clk) begin
    if (rst)
      passed <= '0;
    else
      passed <= passed_now;
  end

  assign grant_any = |grant;

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic                     fetch_valid;
  logic [STREAMS-1:0]       fetch_select;
  logic [2:0]               fetch_stream;
  logic                     fetch_marker;
  logic                     fetch_error;
  logic [3:0]               fetch_first;
  logic [3:0]               fetch_last;
  logic [2:0]               grant_stream;
  logic                     grant_marker;
  logic                     grant_error;
  logic [3:0]               grant_first;
  logic [3:0]               grant_last;

  // Pipe clock gate
  // Fetch, queue pointers, aligner and merge state change only while a
  // grant, a fetch, a queued item, a piece or a spill is present.
  logic pipe_clk;
  logic pipe_enable;
  logic item_waiting;
  logic piece_valid;
  logic spill_busy;

  assign pipe_enable = rst | grant_any | fetch_valid | item_waiting | piece_valid | spill_busy;

  lzwd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_comb begin
    grant_stream = '0;
    grant_marker = 1'b0;
    grant_error = 1'b0;
    grant_first = '0;
    grant_last = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (grant[s]) begin
        grant_stream = grant_stream | 3'(s);
        grant_marker = grant_marker | item_marker[s];
        grant_error = grant_error | item_error[s];
        grant_first = grant_first | item_first[s];
        grant_last = grant_last | item_last[s];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= grant_any;
  end

  always_ff @(posedge pipe_clk) begin
    fetch_select <= grant;
    fetch_stream <= grant_stream;
    fetch_marker <= grant_marker;
    fetch_error <= grant_error;
    fetch_first <= grant_first;
    fetch_last <= grant_last;
  end

  // --------------------------------------------------------------------------
  // Item queue
  // --------------------------------------------------------------------------

  // Read data is valid only in the cycle after the read, so it is always
  // taken here. The credit count keeps room for every granted item.
  logic [127:0] capture_data;
  logic [127:0] item_data [DEPTH];
  logic [2:0]   item_stream [DEPTH];
  logic         item_is_marker [DEPTH];
  logic         item_is_error [DEPTH];
  logic [3:0]   item_start [DEPTH];
  logic [4:0]   item_count [DEPTH];
  logic [STREAMS-1:0] item_select [DEPTH];
  logic [4:0]   fetch_count;
  logic [2:0]   item_write;
  logic [2:0]   item_read;
  logic         item_pop;
  logic         fifo_clk;

  always_comb begin
    capture_data = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (fetch_select[s])
        capture_data = capture_data | drain_data[s];
    end
  end

  lzwd_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (fetch_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // The byte count is formed here, off the path from the queue to the piece
  assign fetch_count = fetch_marker ? 5'd0 : 5'(fetch_last - fetch_first) + 5'd1;

  always_ff @(posedge fifo_clk) begin
    if (fetch_valid) begin
      item_data[item_write[1:0]] <= capture_data;
      item_stream[item_write[1:0]] <= fetch_stream;
      item_is_marker[item_write[1:0]] <= fetch_marker;
      item_is_error[item_write[1:0]] <= fetch_error;
      item_start[item_write[1:0]] <= fetch_first;
      item_count[item_write[1:0]] <= fetch_count;
      item_select[item_write[1:0]] <= fetch_select;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst)
      item_write <= '0;
    else if (fetch_valid)
      item_write <= item_write + 3'd1;
  end

  always_ff @(posedge pipe_clk) begin
    if (rst)
      item_read <= '0;
    else if (item_pop)
      item_read <= item_read + 3'd1;
  end

  // Both sums are formed ahead of the late pop
  logic [2:0] reserved_pop;
  logic [2:0] reserved_keep;

  assign reserved_pop = grant_any ? reserved : reserved - 3'd1;
  assign reserved_keep = grant_any ? reserved + 3'd1 : reserved;

  always_ff @(posedge pipe_clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= item_pop ? reserved_pop : reserved_keep;
  end

  assign item_waiting = item_write != item_read;

  // --------------------------------------------------------------------------
  // Aligner
  // --------------------------------------------------------------------------

  logic                     piece_take;
  logic [127:0]             piece_data;
  logic [4:0]               piece_count;
  logic [2:0]               piece_stream;
  logic                     piece_marker;
  logic                     piece_error;
  logic [STREAMS-1:0]       piece_select;
  logic [8:0]               piece_over;
  logic [8:0]               piece_spill;
  logic [2:0]               head_stream;
  logic [STREAMS-1:0]       head_select;
  logic [127:0]             head_data;
  logic [7:0][3:0]          head_first;
  logic                     piece_free;
  logic [2:0]               read_next;
  logic                     head_marker;
  logic [127:0]             aligned;
  logic [4:0]               aligned_count;
  logic [127:0]             aligned_mask;

  assign head_data = item_data[item_read[1:0]];
  assign head_marker = item_is_marker[item_read[1:0]];
  assign head_stream = item_stream[item_read[1:0]];
  assign head_select = item_select[item_read[1:0]];

  // Each two bytes of the word shift by their own copy of the offset
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [127:0] shifted;
      shifted = head_data >> {head_first[q], 3'b000};
      aligned[16*q +: 16] = shifted[16*q +: 16];
    end
  end

  assign aligned_count = item_count[item_read[1:0]];

  always_comb begin
    for (int k = 0; k < 16; k++)
      aligned_mask[8*k +: 8] = (5'(k) < aligned_count) ? 8'hFF : 8'h00;
  end

  assign piece_free = !piece_valid | piece_take;
  assign item_pop = item_waiting & piece_free;
  assign read_next = item_read + 3'(item_pop);

  // The shift of the next head is kept in a register, so that the read
  // pointer does not head the aligner
  always_ff @(posedge pipe_clk) begin
    if (fetch_valid && item_write == read_next)
      head_first <= {8{fetch_first}};
    else
      head_first <= {8{item_start[read_next[1:0]]}};
  end

  always_ff @(posedge pipe_clk) begin
    if (rst)
      piece_valid <= 1'b0;
    else if (item_pop)
      piece_valid <= 1'b1;
    else if (piece_take)
      piece_valid <= 1'b0;
  end

  // Stream of the piece, loaded only from an item so that it stays one-hot
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      piece_select <= '0;
      piece_stream <= '0;
    end else if (item_pop) begin
      piece_select <= head_select;
      piece_stream <= head_stream;
    end
  end

  // The merge decodes its overflow from these flags, indexed by the fill of
  // the lane, rather than by an adder. They and the data are loaded whenever
  // the piece register is free, so that the wide enable does not wait for
  // the queue, and are never used without an item.
  always_ff @(posedge pipe_clk) begin
    if (piece_free) begin
      piece_data <= aligned & aligned_mask;
      piece_count <= aligned_count;
      piece_marker <= head_marker;
      piece_error <= item_is_error[item_read[1:0]];
      for (int f = 0; f < 9; f++) begin
        piece_over[f] <= 6'(aligned_count) + 6'(f) > 6'd8;
        piece_spill[f] <= 6'(aligned_count) + 6'(f) > 6'd16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge into the stream lanes
  // --------------------------------------------------------------------------

  // A lane keeps up to 8 bytes of its stream. Bytes beyond a full lane wait
  // in the spill register, which belongs to one stream at a time and must be
  // empty before a piece is merged.
  logic [STREAMS-1:0][63:0] lane_data;
  logic [STREAMS-1:0][3:0]  lane_count;
  logic [63:0]              spill_data;
  logic [3:0]               spill_count;
  logic [STREAMS-1:0]       spill_select;
  logic                     spill_load;
  logic [2:0]               merge_stream;
  logic [STREAMS-1:0]       data_select;
  logic [STREAMS-1:0]       lane_select;
  logic                     merge_hold;
  logic                     spill;
  logic [63:0]              lane_now;
  logic [3:0]               fill;
  logic [3:0][3:0]          fill_data;
  logic [3:0]               fill_wide;
  logic [3:0]               fill_next;
  logic [3:0]               head_fill;
  logic [3:0]               piece_fill;
  logic                     head_same;
  logic                     piece_same;
  logic [7:0]               fill_keep;
  logic [191:0]             joined;
  logic [4:0]               total;
  logic                     overflow;
  logic                     overflow_data;
  logic                     out_space;
  logic                     emit;
  logic [63:0]              emit_data;
  logic [7:0]               emit_keep;
  logic                     emit_last;
  logic                     lane_write;
  logic [63:0]              lane_next_data;
  logic [3:0]               lane_next_count;

  // The lane to merge into is that of the spill while it is busy, else that
  // of the piece. It and its byte count (fill) are set a cycle ahead, so
  // that the spill state and the lane counts do not head the merge path.
  // Both are kept in copies, for the lane data and for control.
  assign merge_hold = (spill_busy & !out_space) | spill_load;

  always_comb begin
    head_fill = '0;
    piece_fill = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (head_select[s])
        head_fill = head_fill | lane_count[s];
      if (piece_select[s])
        piece_fill = piece_fill | lane_count[s];
    end
  end

  assign head_same = (head_select & lane_select) != '0;
  assign piece_same = (piece_select & lane_select) != '0;

  // Only the lane that merges now can change its count
  always_comb begin
    if (merge_hold || (item_pop ? head_same : piece_same))
      fill_next = lane_write ? lane_next_count : fill;
    else
      fill_next = item_pop ? head_fill : piece_fill;
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      data_select <= '0;
      lane_select <= '0;
      merge_stream <= '0;
    end else if (!merge_hold) begin
      if (item_pop) begin
        data_select <= head_select;
        lane_select <= head_select;
        merge_stream <= head_stream;
      end else begin
        data_select <= piece_select;
        lane_select <= piece_select;
        merge_stream <= piece_stream;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      fill <= '0;
      fill_data <= '0;
      fill_wide <= '0;
    end else begin
      fill <= fill_next;
      fill_data <= {4{fill_next}};
      fill_wide <= fill_next;
    end
  end

  always_comb begin
    lane_now = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (data_select[s])
        lane_now = lane_now | lane_data[s];
    end
    for (int k = 0; k < 8; k++)
      fill_keep[k] = 4'(k) < fill;
    for (int k = 0; k < 8; k++)
      lane_now[8*k +: 8] = fill_keep[k] ? lane_now[8*k +: 8] : 8'h00;
  end

  // A lane never holds more than 8 bytes, so a fill with bit 3 set is
  // exactly 8. Taking it so keeps every index in range and the shift short.
  // Each quarter of the joined bytes shifts by its own copy of the fill.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [191:0] shifted;
      if (fill_data[q][3])
        shifted = {piece_data, lane_now};
      else
        shifted = ({64'd0, piece_data} << {fill_data[q][2:0], 3'b000}) | {128'd0, lane_now};
      joined[48*q +: 48] = shifted[48*q +: 48];
    end
  end

  always_comb begin
    if (fill[3]) begin
      overflow = piece_over[8];
      spill = piece_spill[8];
    end else begin
      overflow = piece_over[{1'b0, fill[2:0]}];
      spill = piece_spill[{1'b0, fill[2:0]}];
    end
  end

  // The same flag from a third copy of the fill, for the wide selects
  always_comb begin
    if (fill_wide[3])
      overflow_data = piece_over[8];
    else
      overflow_data = piece_over[{1'b0, fill_wide[2:0]}];
  end

  assign total = 5'(fill) + piece_count;

  // A piece merges only while an output register is free, also when it
  // would not fill a beat, so that the take and the lane writes do not wait
  // for the overflow. A sink that stalls holds the output full anyway.
  always_comb begin
    emit = 1'b0;
    emit_data = lane_now;
    emit_keep = 8'hFF;
    emit_last = 1'b0;
    piece_take = 1'b0;
    lane_write = 1'b0;
    lane_next_data = spill_data;
    lane_next_count = spill_count;
    if (spill_busy) begin
      emit = out_space;
      lane_write = out_space;
    end else if (piece_valid && piece_marker) begin
      emit = out_space;
      emit_keep = fill_keep;
      emit_last = 1'b1;
      piece_take = out_space;
      lane_write = out_space;
      lane_next_count = 4'd0;
    end else if (piece_valid) begin
      emit = overflow & out_space;
      emit_data = joined[63:0];
      piece_take = out_space;
      lane_write = out_space;
      lane_next_data = overflow_data ? joined[127:64] : joined[63:0];
      if (overflow)
        lane_next_count = spill ? 4'd8 : 4'(total - 5'd8);
      else
        lane_next_count = 4'(total);
    end
  end

  assign spill_load = piece_take & !piece_marker & spill;

  always_ff @(posedge pipe_clk) begin
    if (rst)
      spill_busy <= 1'b0;
    else if (spill_busy && out_space)
      spill_busy <= 1'b0;
    else if (spill_load)
      spill_busy <= 1'b1;
  end

  // The spill register is free whenever a piece is taken
  always_ff @(posedge pipe_clk) begin
    if (piece_take) begin
      spill_count <= 4'(total - 5'd16);
      spill_data <= joined[191:128];
      spill_select <= piece_select;
    end
  end

  // Lanes, each on its own gated clock
  for (genvar s = 0; s < STREAMS; s++) begin : g_lane
    logic        lane_clk;
    logic        lane_enable;
    logic        lane_load;
    logic [63:0] data;
    logic [3:0]  count;

    assign lane_load = lane_write & lane_select[s];
    assign lane_enable = rst | lane_load;

    lzwd_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst)
        count <= '0;
      else if (lane_load)
        count <= lane_next_count;
    end

    always_ff @(posedge lane_clk) begin
      if (lane_load)
        data <= lane_next_data;
    end

    assign lane_count[s] = count;
    assign lane_data[s] = data;
  end

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------

  // Two beat registers, so that pk_ready reaches only the count
  logic [63:0] out_data [2];
  logic [7:0]  out_keep [2];
  logic        out_last [2];
  logic [2:0]  out_dest [2];
  logic        out_error [2];
  logic        out_write;
  logic        out_read;
  logic [1:0]  out_count;
  logic        out_take;

  logic        out_clk;

  assign out_space = out_count != 2'd2;
  assign out_take = pk_valid & pk_ready;

  // Output clock gate
  // A beat is emitted only from a piece or the spill. A free register that
  // is not written between emits is never read, so its stale contents do
  // not matter.
  lzwd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | piece_valid | spill_busy | pk_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The free register is written in every cycle that its clock runs, so
  // that the late emit reaches only the pointer and the count
  always_ff @(posedge out_clk) begin
    if (out_space) begin
      out_data[out_write] <= emit_data;
      out_keep[out_write] <= emit_keep;
      out_last[out_write] <= emit_last;
      out_dest[out_write] <= merge_stream;
      out_error[out_write] <= emit_last & piece_error;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= '0;
    end else begin
      if (emit)
        out_write <= !out_write;
      if (out_take)
        out_read <= !out_read;
      out_count <= emit ? out_count + 2'd1 - 2'(out_take) : out_count - 2'(out_take);
    end
  end

  assign pk_valid = out_count != 2'd0;
  assign pk_data = out_data[out_read];
  assign pk_keep = out_keep[out_read];
  assign pk_last = out_last[out_read];
  assign pk_dest = out_dest[out_read];
  assign pk_error = out_error[out_read];

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  logic lanes_hold;

  always_comb begin
    lanes_hold = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      lanes_hold = lanes_hold | (lane_count[s] != 4'd0);
  end

  assign packer_busy = fetch_valid | item_waiting | piece_valid | spill_busy | lanes_hold | pk_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // One grant at most, and never more items than the queue holds
  always_ff @(posedge clk) begin
    if (!rst)
      assert ((drain_grant & (drain_grant - 1'b1)) == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (reserved <= 3'(DEPTH));
  end

  // Spill bytes only ever follow a full lane
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst && spill_busy && spill_select[s])
        assert (lane_count[s] == 4'd8);
    end
  end

  // The merge registers follow the spill and the piece
  always_ff @(posedge clk) begin
    if (!rst && spill_busy)
      assert (data_select == spill_select && lane_select == spill_select);
    if (!rst && !spill_busy && piece_valid)
      assert (data_select == piece_select && lane_select == piece_select && merge_stream == piece_stream);
  end

  // The choice state is at rest whenever its clock is off
  always_ff @(posedge clk) begin
    if (!rst && stack_holding == '0)
      assert (grant == '0 && pass_event == '0 && clear_event == '1 && passed == '0);
  end

  // The head shift follows the queue
  always_ff @(posedge clk) begin
    if (!rst && item_waiting)
      assert (head_first == {8{item_start[item_read[1:0]]}});
  end

  // A lane holds 8 bytes at most, and the fill register follows the lane
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst)
        assert (lane_count[s] <= 4'd8);
      if (!rst && lane_select[s])
        assert (fill == lane_count[s] && fill_data == {4{lane_count[s]}} && fill_wide == lane_count[s]);
    end
  end

endmodule
