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

  function automatic logic [7:0] lowest_lane(input logic [7:0] mask);
    logic [7:0] found;
    logic       seen;
    found = 8'h00;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      found[k] = mask[k] & !seen;
      seen = seen | mask[k];
    end
    return found;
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
  logic        pending_lsb_first;
  logic        pending_early_change;
  logic        lsb_first;
  logic        early_change;
  logic        ending;

  logic        pair_valid;
  logic [1:0]  pair_count;
  logic [7:0]  pair_byte0;
  logic [7:0]  pair_byte1;
  logic        pair_last;
  logic        pair_accept;
  logic        pair_free;

  logic [7:0]  lane_mask;
  logic [7:0]  lane_first;
  logic [7:0]  lane_rest;
  logic [7:0]  lane_second;
  logic [7:0]  lane_after;
  logic [7:0]  left_rest;
  logic        left_small;

  logic        data_head;
  logic        config_pop;
  logic        take;
  logic        beat_done;
  logic        drain_pop;
  logic        job_start;

  // lane picking, two kept bytes a cycle
  assign lane_mask   = beat_fresh ? buf_keep : lanes_left;
  assign lane_first  = lowest_lane(lane_mask);
  assign lane_rest   = lane_mask & ~lane_first;
  assign lane_second = lowest_lane(lane_rest);
  assign lane_after  = lane_rest & ~lane_second;

  // The pop decision reads the registered lane mask only, so a beat is never
  // popped in the cycle it is first seen.
  assign left_rest  = lanes_left & ~lowest_lane(lanes_left);
  assign left_small = ((left_rest & ~lowest_lane(left_rest)) == 8'h00);

  assign data_head  = buf_valid & !buf_user;
  assign config_pop = buf_valid & buf_user;
  assign pair_free  = !pair_valid | pair_accept;
  assign take       = (intake_state == INTAKE_RUN) & data_head & pair_free & !ending;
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
    if (take)
      lanes_left <= lane_after;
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

  // byte pair
  always_ff @(posedge gated_clk) begin
    if (rst | ending)
      pair_valid <= 1'b0;
    else if (pair_free)
      pair_valid <= take & ((lane_mask != 8'h00) | (beat_done & buf_last));
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      pair_count <= {lane_rest != 8'h00, (lane_mask != 8'h00) & (lane_rest == 8'h00)};
      pair_byte0 <= lane_byte(buf_data, lane_first);
      pair_byte1 <= lane_byte(buf_data, lane_second);
      pair_last  <= beat_done & buf_last;
    end
  end

  // ==========================================================================
  // Bit window and code extraction
  // ==========================================================================

  logic [5:0][7:0] window;
  logic [5:0][7:0] window_shifted;
  logic [5:0][7:0] window_next;
  logic [2:0]      window_count;
  logic [2:0]      kept_count;
  logic [2:0]      window_count_next;
  logic [2:0]      bit_offset;
  logic [12:0]     next_entry;
  logic [12:0]     entry_plus;
  logic [1:0]      width_index;
  logic [1:0]      width_plus;
  logic            has_previous;
  logic            tail_seen;
  logic            decoding;

  logic [4:0]      bit_sum;
  logic [1:0]      drop_bytes;
  logic            enough;
  logic            token_free;
  logic            token_take;
  logic            discard;
  logic            extract;
  logic            no_code_left;
  logic            finish;

  logic [23:0]     msb_window;
  logic [11:0]     msb_field;
  logic [23:0]     lsb_window;
  logic [11:0]     lsb_field;
  logic [11:0]     msb_code;
  logic [11:0]     lsb_code;
  logic [11:0]     width_mask;
  logic [11:0]     code;
  logic            is_clear;
  logic            is_eoi;

  assign bit_sum = {2'b00, bit_offset} + 5'd9 + {3'b000, width_index};
  assign enough  = (window_count >= 3'd3) | ((window_count == 3'd2) & (bit_sum <= 5'd16));

  assign extract      = decoding & !discard & enough & token_free;
  assign no_code_left = decoding & !discard & tail_seen & !enough & token_free;
  assign finish       = decoding & (discard | (extract & is_eoi) | no_code_left);
  assign pair_accept  = pair_valid & decoding & !discard & (window_count <= 3'd4);

  // codes are packed from the top of each byte, or from bit 0 with lsb_first
  assign msb_window  = {window[0], window[1], window[2]};
  assign msb_field   = 12'((msb_window << bit_offset) >> 12);
  assign msb_code    = msb_field >> (2'd3 - width_index);
  assign lsb_window  = {window[2], window[1], window[0]};
  assign lsb_field   = 12'(lsb_window >> bit_offset);
  assign width_mask  = {width_index == 2'd3, width_index[1], width_index != 2'd0, 9'h1ff};
  assign lsb_code    = lsb_field & width_mask;
  assign code        = lsb_first ? lsb_code : msb_code;

  assign is_clear = (code == 12'd256);
  assign is_eoi   = (code == 12'd257);

  // width of the next code once N has grown by one
  assign entry_plus = next_entry + 13'd1;

  always_comb begin
    if (early_change) begin
      if (entry_plus >= 13'd2047)
        width_plus = 2'd3;
      else if (entry_plus >= 13'd1023)
        width_plus = 2'd2;
      else if (entry_plus >= 13'd511)
        width_plus = 2'd1;
      else
        width_plus = 2'd0;
    end else begin
      if (entry_plus >= 13'd2048)
        width_plus = 2'd3;
      else if (entry_plus >= 13'd1024)
        width_plus = 2'd2;
      else if (entry_plus >= 13'd512)
        width_plus = 2'd1;
      else
        width_plus = 2'd0;
    end
  end

  // window shift and append
  assign drop_bytes = extract ? bit_sum[4:3] : 2'd0;
  assign kept_count = window_count - {1'b0, drop_bytes};

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      case (drop_bytes)
        2'd0:    window_shifted[p] = window[p];
        2'd1:    window_shifted[p] = (p < 5) ? window[(p + 1) % 6] : 8'h00;
        default: window_shifted[p] = (p < 4) ? window[(p + 2) % 6] : 8'h00;
      endcase
    end
    for (int p = 0; p < 6; p++) begin
      if (pair_accept & (kept_count == 3'(p)))
        window_next[p] = pair_byte0;
      else if (pair_accept & (kept_count + 3'd1 == 3'(p)))
        window_next[p] = pair_byte1;
      else
        window_next[p] = window_shifted[p];
    end
  end

  assign window_count_next = kept_count + (pair_accept ? {1'b0, pair_count} : 3'd0);

  always_ff @(posedge gated_clk) begin
    window <= window_next;
  end

  always_ff @(posedge gated_clk) begin
    if (rst | finish) begin
      window_count <= 3'd0;
      bit_offset   <= 3'd0;
      next_entry   <= 13'd258;
      width_index  <= 2'd0;
      has_previous <= 1'b0;
      tail_seen    <= 1'b0;
      decoding     <= 1'b0;
    end else begin
      if (job_start)
        decoding <= 1'b1;
      window_count <= window_count_next;
      if (extract)
        bit_offset <= bit_sum[2:0];
      if (extract & is_clear) begin
        next_entry   <= 13'd258;
        width_index  <= 2'd0;
        has_previous <= 1'b0;
      end else if (extract) begin
        has_previous <= 1'b1;
        if (has_previous & !next_entry[12]) begin
          next_entry  <= entry_plus;
          width_index <= width_plus;
        end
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

  assign busy = (intake_state != INTAKE_IDLE) | pair_valid | decoding | ending | token_valid | discard | head_valid;

endmodule
