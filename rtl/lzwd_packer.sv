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
  input  logic [STREAMS-1:0]        drain_ready,
  input  logic [STREAMS-1:0]        drain_active,
  input  logic [STREAMS-1:0]        write_pending,
  input  logic [STREAMS-1:0][7:0]   free_level,
  output logic [STREAMS-1:0]        drain_grant,
  input  logic [STREAMS-1:0]        item_marker,
  input  logic [STREAMS-1:0]        item_error,
  input  logic [STREAMS-1:0][3:0]   item_first,
  input  logic [STREAMS-1:0][3:0]   item_last,
  input  logic [STREAMS-1:0][127:0] drain_data,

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

  // ahead[i][j], for i below j, is set when stream i has no more free space
  // than stream j, so ties go to the lower number. The flags are one cycle
  // old, which only shifts the choice between nearly equal stacks.
  logic [STREAMS-1:0][STREAMS-1:0] ahead;
  logic [STREAMS-1:0]              candidate;
  logic [STREAMS-1:0]              pick;
  logic [2:0]                      reserved;
  logic                            credit;
  logic                            grant_any;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = i + 1; j < STREAMS; j++)
        ahead[i][j] <= free_level[i] <= free_level[j];
    end
  end

  assign candidate = drain_ready & ~write_pending;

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

  assign credit = reserved != 3'(DEPTH);

  // A string in progress keeps the packer until its last word
  always_comb begin
    if (!credit)
      drain_grant = '0;
    else if (|drain_active)
      drain_grant = drain_active & ~write_pending;
    else
      drain_grant = pick;
  end

  assign grant_any = |drain_grant;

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

  always_comb begin
    grant_stream = '0;
    grant_marker = 1'b0;
    grant_error = 1'b0;
    grant_first = '0;
    grant_last = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (drain_grant[s]) begin
        grant_stream = grant_stream | 3'(s);
        grant_marker = grant_marker | item_marker[s];
        grant_error = grant_error | item_error[s];
        grant_first = grant_first | item_first[s];
        grant_last = grant_last | item_last[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= grant_any;
  end

  always_ff @(posedge clk) begin
    fetch_select <= drain_grant;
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
  logic [3:0]   item_end [DEPTH];
  logic [2:0]   item_write;
  logic [2:0]   item_read;
  logic         item_waiting;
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

  always_ff @(posedge fifo_clk) begin
    if (fetch_valid) begin
      item_data[item_write[1:0]] <= capture_data;
      item_stream[item_write[1:0]] <= fetch_stream;
      item_is_marker[item_write[1:0]] <= fetch_marker;
      item_is_error[item_write[1:0]] <= fetch_error;
      item_start[item_write[1:0]] <= fetch_first;
      item_end[item_write[1:0]] <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      item_write <= '0;
    else if (fetch_valid)
      item_write <= item_write + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      item_read <= '0;
    else if (item_pop)
      item_read <= item_read + 3'd1;
  end

  // Both sums are formed ahead of the late grant
  logic [2:0] reserved_more;
  logic [2:0] reserved_same;

  assign reserved_more = item_pop ? reserved : reserved + 3'd1;
  assign reserved_same = item_pop ? reserved - 3'd1 : reserved;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= grant_any ? reserved_more : reserved_same;
  end

  assign item_waiting = item_write != item_read;

  // --------------------------------------------------------------------------
  // Aligner
  // --------------------------------------------------------------------------

  logic                     piece_valid;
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
  logic [127:0]             head_data;
  logic [3:0]               head_first;
  logic [3:0]               head_last;
  logic                     head_marker;
  logic [127:0]             aligned;
  logic [4:0]               aligned_count;
  logic [127:0]             aligned_mask;

  assign head_data = item_data[item_read[1:0]];
  assign head_first = item_start[item_read[1:0]];
  assign head_last = item_end[item_read[1:0]];
  assign head_marker = item_is_marker[item_read[1:0]];
  assign head_stream = item_stream[item_read[1:0]];

  assign aligned = head_data >> {head_first, 3'b000};
  assign aligned_count = head_marker ? 5'd0 : 5'(head_last - head_first) + 5'd1;

  always_comb begin
    for (int k = 0; k < 16; k++)
      aligned_mask[8*k +: 8] = (5'(k) < aligned_count) ? 8'hFF : 8'h00;
  end

  assign item_pop = item_waiting & (!piece_valid | piece_take);

  always_ff @(posedge clk) begin
    if (rst)
      piece_valid <= 1'b0;
    else if (item_pop)
      piece_valid <= 1'b1;
    else if (piece_take)
      piece_valid <= 1'b0;
  end

  // The merge decodes its stream and overflow from these flags, indexed by
  // the fill of the lane, rather than by an adder.
  always_ff @(posedge clk) begin
    if (item_pop) begin
      piece_data <= aligned & aligned_mask;
      piece_count <= aligned_count;
      piece_stream <= head_stream;
      piece_marker <= head_marker;
      piece_error <= item_is_error[item_read[1:0]];
      for (int s = 0; s < STREAMS; s++)
        piece_select[s] <= head_stream == 3'(s);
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
  logic [2:0]               spill_stream;
  logic [STREAMS-1:0]       spill_select;
  logic                     spill_busy;
  logic                     spill_load;
  logic [2:0]               merge_stream;
  logic [STREAMS-1:0]       merge_select;
  logic                     merge_active;
  logic                     spill;
  logic [63:0]              lane_now;
  logic [3:0]               fill;
  logic [7:0]               fill_keep;
  logic [191:0]             joined;
  logic [4:0]               total;
  logic                     overflow;
  logic                     out_space;
  logic                     emit;
  logic [63:0]              emit_data;
  logic [7:0]               emit_keep;
  logic                     emit_last;
  logic                     lane_write;
  logic [63:0]              lane_next_data;
  logic [3:0]               lane_next_count;

  assign merge_stream = spill_busy ? spill_stream : piece_stream;
  assign merge_select = spill_busy ? spill_select : piece_select;
  assign merge_active = spill_busy | piece_valid;

  always_comb begin
    fill = '0;
    lane_now = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (merge_select[s]) begin
        fill = fill | lane_count[s];
        lane_now = lane_now | lane_data[s];
      end
    end
    for (int k = 0; k < 8; k++)
      fill_keep[k] = 4'(k) < fill;
    for (int k = 0; k < 8; k++)
      lane_now[8*k +: 8] = fill_keep[k] ? lane_now[8*k +: 8] : 8'h00;
  end

  assign joined = ({64'd0, piece_data} << {fill, 3'b000}) | {128'd0, lane_now};
  assign total = 5'(fill) + piece_count;
  assign overflow = piece_over[fill];
  assign spill = piece_spill[fill];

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
      piece_take = !overflow | out_space;
      lane_write = piece_take;
      if (overflow) begin
        lane_next_data = joined[127:64];
        lane_next_count = spill ? 4'd8 : 4'(total - 5'd8);
      end else begin
        lane_next_data = joined[63:0];
        lane_next_count = 4'(total);
      end
    end
  end

  assign spill_load = piece_take & !piece_marker & spill;

  always_ff @(posedge clk) begin
    if (rst)
      spill_busy <= 1'b0;
    else if (spill_busy && out_space)
      spill_busy <= 1'b0;
    else if (spill_load)
      spill_busy <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (spill_load) begin
      spill_count <= 4'(total - 5'd16);
      spill_data <= joined[191:128];
      spill_stream <= piece_stream;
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

    assign lane_enable = rst | (merge_active & merge_select[s]);
    assign lane_load = lane_write & merge_select[s];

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

  assign out_space = out_count != 2'd2;
  assign out_take = pk_valid & pk_ready;

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data[out_write] <= emit_data;
      out_keep[out_write] <= emit_keep;
      out_last[out_write] <= emit_last;
      out_dest[out_write] <= merge_stream;
      out_error[out_write] <= emit_last & piece_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= '0;
    end else begin
      if (emit)
        out_write <= !out_write;
      if (out_take)
        out_read <= !out_read;
      out_count <= out_count + 2'(emit) - 2'(out_take);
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
    if (!rst && spill_busy)
      assert (lane_count[spill_stream] == 4'd8);
  end

endmodule
