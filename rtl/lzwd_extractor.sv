// ============================================================================
// lzwd_extractor.sv  Code extractor and code checks of one stream
// ============================================================================

module lzwd_extractor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        buf_valid,
  input  logic [63:0] buf_data,
  input  logic [7:0]  buf_keep,
  input  logic        buf_last,
  input  logic        buf_user,
  output logic        buf_pop,

  output logic        code_valid,
  output logic        code_end,
  output logic        code_error,
  output logic        code_root,
  output logic        code_kwk,
  output logic        code_create,
  output logic [11:0] code_value,
  output logic [11:0] code_entry,
  input  logic        code_pop,

  output logic        busy
);

  localparam logic [1:0] INTAKE_IDLE  = 2'd0;
  localparam logic [1:0] INTAKE_RUN   = 2'd1;
  localparam logic [1:0] INTAKE_TAIL  = 2'd2;
  localparam logic [1:0] INTAKE_DRAIN = 2'd3;

  localparam int TOKEN_BITS = 29;

  // Kept lanes below each lane are counted as a thermometer code, so the
  // picks need no adders.
  function automatic logic [7:0] nth_lane(input logic [7:0] mask, input logic [1:0] rank);
    logic [7:0] found;
    logic [4:0] below;
    below = 5'b00001;
    for (int k = 0; k < 8; k++) begin
      found[k] = mask[k] & below[{1'b0, rank}] & !below[{1'b0, rank} + 3'd1];
      if (mask[k])
        below = {below[3:0], 1'b1};
    end
    return found;
  endfunction

  function automatic logic few_lanes(input logic [7:0] mask);
    logic [5:0] below;
    below = 6'b000001;
    for (int k = 0; k < 8; k++) begin
      if (mask[k])
        below = {below[4:0], 1'b1};
    end
    return !below[5];
  endfunction

  function automatic logic [7:0] lane_byte(input logic [63:0] data, input logic [7:0] lane);
    logic [7:0] value;
    value = 8'h00;
    for (int k = 0; k < 8; k++) begin
      value = value | (data[8*k +: 8] & {8{lane[k]}});
    end
    return value;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic gate_enable;

  assign gate_enable = rst | buf_valid | busy;

  lzwd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Beat intake
  // ==========================================================================

  logic [1:0]  intake_state;
  logic        beat_fresh;
  logic [7:0]  lanes_left;
  logic [7:0]  left_first;
  logic [7:0]  left_second;
  logic        left_small;
  logic        pending_lsb_first;
  logic        pending_early_change;
  logic        lsb_first;
  logic        early_change;
  logic        ending;

  logic [7:0]  fresh_first;
  logic [7:0]  fresh_second;
  logic [7:0]  fresh_third;
  logic [7:0]  fresh_fourth;
  logic [7:0]  fresh_after;
  logic [7:0]  left_third;
  logic [7:0]  left_fourth;
  logic [7:0]  left_after;
  logic        lanes_taken;
  logic [1:0]  take_count;

  logic        data_head;
  logic        config_pop;
  logic        take;
  logic        beat_done;
  logic        drain_pop;
  logic        job_start;

  // Lane picking, two kept bytes a cycle. A fresh beat is picked from its
  // keep mask and a beat in progress from registers, and the beat_fresh
  // choice comes last.
  assign fresh_first  = nth_lane(buf_keep, 2'd0);
  assign fresh_second = nth_lane(buf_keep, 2'd1);
  assign fresh_third  = nth_lane(buf_keep, 2'd2);
  assign fresh_fourth = nth_lane(buf_keep, 2'd3);
  assign fresh_after  = buf_keep & ~fresh_first & ~fresh_second;

  assign left_third  = nth_lane(lanes_left, 2'd2);
  assign left_fourth = nth_lane(lanes_left, 2'd3);
  assign left_after  = lanes_left & ~left_first & ~left_second;

  assign lanes_taken = beat_fresh ? (buf_keep != 8'h00) : (left_first != 8'h00);
  assign take_count  = beat_fresh ? {fresh_second != 8'h00, (buf_keep != 8'h00) & (fresh_second == 8'h00)} : {left_second != 8'h00, (left_first != 8'h00) & (left_second == 8'h00)};

  // The take and pop decisions use registers and the head's valid and user
  // bits only, so the pop stays short for the stream buffer's read pointer.
  logic        pair_valid;
  logic        spare_pair_valid;
  logic        pair_room;
  logic        pair_accept;

  assign data_head  = buf_valid & !buf_user;
  assign config_pop = buf_valid & buf_user;
  assign take       = (intake_state == INTAKE_RUN) & data_head & pair_room & !ending;
  assign beat_done  = take & !beat_fresh & left_small;
  assign drain_pop  = (intake_state == INTAKE_DRAIN) & data_head;
  assign job_start  = (intake_state == INTAKE_IDLE) & data_head;
  assign buf_pop    = config_pop | beat_done | drain_pop;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      intake_state <= INTAKE_IDLE;
    end else begin
      case (intake_state)
        INTAKE_IDLE: begin
          if (job_start)
            intake_state <= INTAKE_RUN;
        end
        INTAKE_RUN: begin
          if (ending)
            intake_state <= INTAKE_DRAIN;
          else if (beat_done & buf_last)
            intake_state <= INTAKE_TAIL;
        end
        INTAKE_TAIL: begin
          if (ending)
            intake_state <= INTAKE_IDLE;
        end
        default: begin
          if (drain_pop & buf_last)
            intake_state <= INTAKE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | ending)
      beat_fresh <= 1'b1;
    else if (take)
      beat_fresh <= beat_done;
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      lanes_left  <= beat_fresh ? fresh_after : left_after;
      left_first  <= beat_fresh ? fresh_third : left_third;
      left_second <= beat_fresh ? fresh_fourth : left_fourth;
      left_small  <= beat_fresh ? few_lanes(buf_keep) : few_lanes(lanes_left);
    end
  end

  // configuration
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_lsb_first    <= 1'b0;
      pending_early_change <= 1'b1;
      lsb_first            <= 1'b0;
      early_change         <= 1'b1;
    end else begin
      if (config_pop) begin
        pending_lsb_first    <= buf_data[0];
        pending_early_change <= buf_data[1];
      end
      if (job_start) begin
        lsb_first    <= pending_lsb_first;
        early_change <= pending_early_change;
      end
    end
  end

  // ==========================================================================
  // Byte pair queue
  // ==========================================================================

  logic [7:0]  take_byte0;
  logic [7:0]  take_byte1;
  logic        take_last;
  logic        pair_new;
  logic        head_open;

  logic [1:0]  pair_count;
  logic [7:0]  pair_byte0;
  logic [7:0]  pair_byte1;
  logic        pair_last;
  logic [1:0]  spare_pair_count;
  logic [7:0]  spare_pair_byte0;
  logic [7:0]  spare_pair_byte1;
  logic        spare_pair_last;

  assign take_byte0 = beat_fresh ? lane_byte(buf_data, fresh_first) : lane_byte(buf_data, left_first);
  assign take_byte1 = beat_fresh ? lane_byte(buf_data, fresh_second) : lane_byte(buf_data, left_second);
  assign take_last  = !beat_fresh & left_small & buf_last;

  // The data registers load whenever their slot is open, and the valid flags
  // alone tell whether a pair was taken, so the loads need no take decision.
  assign pair_new  = take & (lanes_taken | take_last);
  assign head_open = !pair_valid | pair_accept;

  // pair_room is the inverse of spare_pair_valid, kept in its own register
  // so that the take and pop logic does not share the data-enable fan-out.
  always_ff @(posedge gated_clk) begin
    if (rst | ending) begin
      pair_valid       <= 1'b0;
      spare_pair_valid <= 1'b0;
      pair_room        <= 1'b1;
    end else begin
      pair_valid       <= !head_open | spare_pair_valid | pair_new;
      spare_pair_valid <= (spare_pair_valid & !pair_accept) | (pair_new & !head_open);
      pair_room        <= !((spare_pair_valid & !pair_accept) | (pair_new & !head_open));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_open) begin
      pair_count <= spare_pair_valid ? spare_pair_count : take_count;
      pair_byte0 <= spare_pair_valid ? spare_pair_byte0 : take_byte0;
      pair_byte1 <= spare_pair_valid ? spare_pair_byte1 : take_byte1;
      pair_last  <= spare_pair_valid ? spare_pair_last : take_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!spare_pair_valid) begin
      spare_pair_count <= take_count;
      spare_pair_byte0 <= take_byte0;
      spare_pair_byte1 <= take_byte1;
      spare_pair_last  <= take_last;
    end
  end

  // ==========================================================================
  // Bit window and code extraction
  // ==========================================================================

  // The sum of bit offset and code width is kept in a register, so the bytes
  // that an extraction drops are known at the start of the cycle. A Clear or
  // EOI code is acted on in the cycle after its extraction, in which no code
  // is extracted, so the code compare drives only a few registers.
  logic [5:0][7:0] window;
  logic [5:0][7:0] window_kept;
  logic [5:0][7:0] window_dropped;
  logic [2:0]      window_count;
  logic [2:0]      count_kept;
  logic [2:0]      count_dropped;
  logic [7:0]      offset_select;
  logic [2:0]      bit_offset;
  logic [4:0]      bit_sum;
  logic [1:0]      width_index;
  logic [11:0]     lsb_select;
  logic [3:0]      msb_select;
  logic [12:0]     next_entry;
  logic [12:0]     entry_plus;
  logic [1:0]      width_step;
  logic [1:0]      width_leap;
  logic            grow;
  logic            has_previous;
  logic            tail_seen;
  logic            decoding;

  logic            enough;
  logic            token_free;
  logic            token_take;
  logic            discard;
  logic            extract;
  logic            no_code_left;
  logic            finish;
  logic            special_seen;
  logic            special_eoi;
  logic            restart;

  logic [7:0]      window_byte0;
  logic [7:0]      window_byte1;
  logic [23:0]     window_bits;
  logic [11:0]     field;
  logic [11:0]     code;
  logic            code_high;
  logic            is_clear;
  logic            is_eoi;

  assign enough = (window_count >= 3'd3) | ((window_count == 3'd2) & (bit_sum <= 5'd16));

  assign extract      = decoding & !discard & !special_seen & enough & token_free;
  assign no_code_left = decoding & !discard & !special_seen & tail_seen & !enough & token_free;
  assign finish       = decoding & (discard | (special_seen & special_eoi) | no_code_left);
  assign restart      = special_seen & !special_eoi;
  assign pair_accept  = pair_valid & decoding & !discard & (window_count <= 3'd4);

  // Bytes of a most-significant-bit-first job enter the window bit reversed,
  // so both bit orders fill it least significant bit first.
  assign window_byte0 = lsb_first ? pair_byte0 : {<<{pair_byte0}};
  assign window_byte1 = lsb_first ? pair_byte1 : {<<{pair_byte1}};

  // field at the bit offset, then the code bits in order
  assign window_bits = {window[2], window[1], window[0]};

  always_comb begin
    field = 12'h000;
    for (int j = 0; j < 8; j++) begin
      field = field | (window_bits[j +: 12] & {12{offset_select[j]}});
    end
    for (int k = 0; k < 12; k++) begin
      code[k] = lsb_select[k] & field[k];
      for (int w = 0; w < 4; w++) begin
        if (8 + w - k >= 0)
          code[k] = code[k] | (msb_select[w] & field[(8 + w - k) % 12]);
      end
    end
  end

  assign code_high = code[8] & (code[11:9] == 3'd0) & (code[7:1] == 7'd0);
  assign is_clear  = code_high & !code[0];
  assign is_eoi    = code_high & code[0];

  always_ff @(posedge gated_clk) begin
    if (rst | finish)
      special_seen <= 1'b0;
    else
      special_seen <= extract & code_high;
  end

  always_ff @(posedge gated_clk) begin
    special_eoi <= code[0];
  end

  assign entry_plus = next_entry + 13'd1;
  assign grow       = has_previous & !next_entry[12];

  // Widths of the code after next, for N + 1 and N + 2, compared on N itself
  always_comb begin
    if (early_change) begin
      width_step = (next_entry >= 13'd2046) ? 2'd3 : (next_entry >= 13'd1022) ? 2'd2 : (next_entry >= 13'd510) ? 2'd1 : 2'd0;
      width_leap = (next_entry >= 13'd2045) ? 2'd3 : (next_entry >= 13'd1021) ? 2'd2 : (next_entry >= 13'd509) ? 2'd1 : 2'd0;
    end else begin
      width_step = (next_entry >= 13'd2047) ? 2'd3 : (next_entry >= 13'd1023) ? 2'd2 : (next_entry >= 13'd511) ? 2'd1 : 2'd0;
      width_leap = (next_entry >= 13'd2046) ? 2'd3 : (next_entry >= 13'd1022) ? 2'd2 : (next_entry >= 13'd510) ? 2'd1 : 2'd0;
    end
  end

  // next width, bit sum and code select. width_code is the width of the
  // next code when the current one is neither Clear nor EOI.
  logic [1:0]  width_code;
  logic [1:0]  width_code_next;
  logic [1:0]  width_next;
  logic [4:0]  sum_clear;
  logic [4:0]  sum_code;
  logic [4:0]  bit_sum_next;
  logic [7:0]  offset_next;
  logic [2:0]  bit_offset_next;
  logic        lsb_first_next;
  logic [11:0] lsb_select_next;
  logic [3:0]  msb_select_next;

  assign sum_clear  = {2'b00, bit_offset} + 5'd9;
  assign sum_code   = {2'b00, bit_sum[2:0]} + 5'd9 + {3'b000, width_code};

  always_comb begin
    if (rst | finish) begin
      width_next      = 2'd0;
      width_code_next = 2'd0;
      bit_sum_next    = 5'd9;
      offset_next     = 8'h01;
      bit_offset_next = 3'd0;
    end else if (restart) begin
      width_next      = 2'd0;
      width_code_next = 2'd0;
      bit_sum_next    = sum_clear;
      offset_next     = offset_select;
      bit_offset_next = bit_offset;
    end else if (extract) begin
      width_next      = width_code;
      width_code_next = grow ? width_leap : width_step;
      bit_sum_next    = sum_code;
      offset_next     = 8'h01 << bit_sum[2:0];
      bit_offset_next = bit_sum[2:0];
    end else begin
      width_next      = width_index;
      width_code_next = width_code;
      bit_sum_next    = bit_sum;
      offset_next     = offset_select;
      bit_offset_next = bit_offset;
    end
  end

  assign lsb_first_next  = job_start ? pending_lsb_first : lsb_first;
  assign lsb_select_next = {12{lsb_first_next}} & {width_next == 2'd3, width_next[1], width_next != 2'd0, 9'h1ff};
  assign msb_select_next = {4{!lsb_first_next}} & (4'h1 << width_next);

  always_ff @(posedge gated_clk) begin
    width_index   <= width_next;
    width_code    <= width_code_next;
    bit_sum       <= bit_sum_next;
    offset_select <= offset_next;
    bit_offset    <= bit_offset_next;
    lsb_select    <= lsb_select_next;
    msb_select    <= msb_select_next;
  end

  // window shift and append, built for both outcomes of the extraction
  assign count_kept    = window_count;
  assign count_dropped = window_count - {1'b0, bit_sum[4:3]};

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      case (bit_sum[4:3])
        2'd1:    window_dropped[p] = (p < 5) ? window[(p + 1) % 6] : 8'h00;
        2'd2:    window_dropped[p] = (p < 4) ? window[(p + 2) % 6] : 8'h00;
        default: window_dropped[p] = window[p];
      endcase
      window_kept[p] = window[p];
    end
    for (int p = 0; p < 6; p++) begin
      if (pair_accept & (count_dropped == 3'(p)))
        window_dropped[p] = window_byte0;
      else if (pair_accept & (count_dropped + 3'd1 == 3'(p)))
        window_dropped[p] = window_byte1;
      if (pair_accept & (count_kept == 3'(p)))
        window_kept[p] = window_byte0;
      else if (pair_accept & (count_kept + 3'd1 == 3'(p)))
        window_kept[p] = window_byte1;
    end
  end

  always_ff @(posedge gated_clk) begin
    window <= extract ? window_dropped : window_kept;
  end

  always_ff @(posedge gated_clk) begin
    if (rst | finish) begin
      window_count <= 3'd0;
      next_entry   <= 13'd258;
      has_previous <= 1'b0;
      tail_seen    <= 1'b0;
      decoding     <= 1'b0;
    end else begin
      if (job_start)
        decoding <= 1'b1;
      window_count <= (extract ? count_dropped : count_kept) + (pair_accept ? {1'b0, pair_count} : 3'd0);
      if (restart) begin
        next_entry   <= 13'd258;
        has_previous <= 1'b0;
      end else if (extract) begin
        has_previous <= 1'b1;
        if (grow)
          next_entry <= entry_plus;
      end
      if (pair_accept & pair_last)
        tail_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      ending <= 1'b0;
    else
      ending <= finish;
  end

  // ==========================================================================
  // Code register
  // ==========================================================================

  logic        token_valid;
  logic        token_end;
  logic        token_error;
  logic [11:0] token_code;
  logic [12:0] token_entry;
  logic        token_has_previous;

  assign token_free = !token_valid | token_take;

  always_ff @(posedge gated_clk) begin
    if (rst)
      token_valid <= 1'b0;
    else if (token_free)
      token_valid <= (extract & !is_clear) | no_code_left;
  end

  always_ff @(posedge gated_clk) begin
    if (extract | no_code_left) begin
      token_end          <= is_eoi | !extract;
      token_error        <= !extract;
      token_code         <= code;
      token_entry        <= next_entry;
      token_has_previous <= has_previous;
    end
  end

  // ==========================================================================
  // Code checks
  // ==========================================================================

  // A first code at or above 258 (E2) always meets N = 258 with no previous
  // code, so the E1 test below catches it as well.
  logic                  code_bad;
  logic                  queue_full;
  logic                  queue_push;
  logic [TOKEN_BITS-1:0] queue_in;

  assign code_bad   = ({1'b0, token_code} > token_entry) | (({1'b0, token_code} == token_entry) & !token_has_previous);
  assign token_take = token_valid & (discard | !queue_full);
  assign queue_push = token_take & !discard;

  assign queue_in = {
    token_end | code_bad,
    token_end ? token_error : code_bad,
    token_code[11:8] == 4'h0,
    ({1'b0, token_code} == token_entry) & token_has_previous,
    token_has_previous & !token_entry[12],
    token_code,
    token_entry[11:0]
  };

  // The extractor stops one cycle after a bad code, and the one token it may
  // have made in that cycle is dropped here.
  always_ff @(posedge gated_clk) begin
    if (rst)
      discard <= 1'b0;
    else
      discard <= queue_push & !token_end & code_bad;
  end

  // ==========================================================================
  // Code queue
  // ==========================================================================

  logic                  head_valid;
  logic                  spare_valid;
  logic [TOKEN_BITS-1:0] head_token;
  logic [TOKEN_BITS-1:0] spare_token;
  logic                  push_to_head;

  assign queue_full   = spare_valid;
  assign push_to_head = queue_push & (!head_valid | (code_pop & !spare_valid));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid ? (!code_pop | spare_valid | queue_push) : queue_push;
      spare_valid <= spare_valid ? (!code_pop | queue_push) : (queue_push & !push_to_head);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_to_head)
      head_token <= queue_in;
    else if (code_pop & spare_valid)
      head_token <= spare_token;
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push & !push_to_head)
      spare_token <= queue_in;
  end

  assign code_valid  = head_valid;
  assign code_end    = head_token[28];
  assign code_error  = head_token[27];
  assign code_root   = head_token[26];
  assign code_kwk    = head_token[25];
  assign code_create = head_token[24];
  assign code_value  = head_token[23:12];
  assign code_entry  = head_token[11:0];

  assign busy = (intake_state != INTAKE_IDLE) | pair_valid | spare_pair_valid | decoding | ending | token_valid | discard | head_valid;

endmodule
