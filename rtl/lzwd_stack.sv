// ============================================================================
// lzwd_stack.sv  Per-stream reversal stack, 4 KB circular
// ============================================================================

module lzwd_stack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Pushes from the engine
  input  logic         push_valid,
  input  logic         push_two,
  input  logic [7:0]   push_byte0,
  input  logic [7:0]   push_byte1,
  input  logic         push_string_end,
  input  logic         job_end,
  input  logic         job_error,
  output logic         stack_room,

  // Drain to the packer
  output logic         ready_next,
  output logic         active_next,
  output logic         write_next,
  output logic [7:0]   free_level,
  input  logic         drain_grant,
  input  logic         grant_copy,
  output logic         item_marker,
  output logic         item_error,
  output logic [3:0]   item_first,
  output logic [3:0]   item_last,
  output logic [127:0] drain_data,

  output logic         holding
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic         gated_clk;
  logic         gate_enable;
  logic         settle;

  logic [11:0]  push_address;
  logic [11:0]  push_less;
  logic [11:0]  top_address;
  logic [127:0] fill_word;
  logic [127:0] full_word;
  logic [7:0]   full_index;
  logic         full_valid;

  logic [13:0]  queue [16];
  logic [4:0]   queue_read;
  logic [4:0]   queue_write;
  logic         draining;
  logic [7:0]   drain_index;
  logic [7:0]   read_index;

  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_read_data;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign gate_enable = rst | push_valid | job_end | drain_grant | settle;

  lzwd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Room and level are computed from the state one edge after it changes,
  // and a full word is written on the edge after the push that completes it.
  // Reset sets the flag, so that room rises on the first edge after it.
  always_ff @(posedge gated_clk) begin
    if (rst)
      settle <= 1'b1;
    else
      settle <= push_valid | job_end | drain_grant;
  end

  // --------------------------------------------------------------------------
  // Push side
  // --------------------------------------------------------------------------

  logic [3:0]   offset0;
  logic [3:0]   offset1;
  logic [1:0]   push_count;
  logic         word_done;
  logic [127:0] fill_next;
  logic [127:0] full_next;

  assign offset0 = push_address[3:0];
  assign offset1 = offset0 - 4'd1;
  assign push_count = push_valid ? (push_two ? 2'd2 : 2'd1) : 2'd0;
  assign word_done = push_valid & ((offset0 == 4'd0) | (push_two & (offset0 == 4'd1)));

  // Byte1 at offset 15 after byte0 at offset 0 belongs to the next word, so
  // it goes into the fill buffer but not into the completed word.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      fill_next[8*k +: 8] = fill_word[8*k +: 8];
      full_next[8*k +: 8] = fill_word[8*k +: 8];
      if (push_two && offset1 == 4'(k)) begin
        fill_next[8*k +: 8] = push_byte1;
        if (k != 15)
          full_next[8*k +: 8] = push_byte1;
      end
      if (offset0 == 4'(k)) begin
        fill_next[8*k +: 8] = push_byte0;
        full_next[8*k +: 8] = push_byte0;
      end
    end
  end

  // push_less runs one below push_address, so that no carry chain follows
  // the late push inputs
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      push_address <= 12'hFFF;
      push_less <= 12'hFFE;
    end else if (push_valid) begin
      push_address <= push_two ? push_less - 12'd1 : push_less;
      push_less <= push_two ? push_less - 12'd2 : push_less - 12'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_valid)
      fill_word <= fill_next;
  end

  // Loaded on every push at offset 1 or 0, a superset of word_done that
  // leaves out push_two. A single byte at offset 1 comes at least seven
  // pushes after the last word was written, and the word is loaded again
  // when it completes.
  always_ff @(posedge gated_clk) begin
    if (push_valid && push_address[3:1] == 3'd0) begin
      full_word <= full_next;
      full_index <= push_address[11:4];
    end
  end

  // The grant is chosen a cycle ahead and cannot see a word that has just
  // completed. A read granted in that cycle takes the port, and the write
  // waits one cycle, in which the packer grants this stack nothing.
  logic read_now;
  logic write_now;

  assign read_now = drain_grant & !item_marker;
  assign write_now = full_valid & !read_now;

  always_ff @(posedge gated_clk) begin
    if (rst)
      full_valid <= 1'b0;
    else
      full_valid <= word_done | (full_valid & read_now);
  end

  assign write_next = full_valid & grant_copy & !item_marker;

  // --------------------------------------------------------------------------
  // String queue
  // --------------------------------------------------------------------------

  logic        entry_write;
  logic [13:0] entry;
  logic [11:0] string_start;
  logic [4:0]  queue_count;

  assign string_start = push_two ? push_less : push_address;
  assign entry_write = (push_valid & push_string_end) | job_end;
  assign queue_count = queue_write - queue_read;

  // A marker keeps the write position at the job's end. Bytes pushed after
  // the last completed string (a walk stopped by its limit) lie between it
  // and the string, and its drain releases them unread.
  assign entry = job_end ? {1'b1, job_error, push_address} : {2'b00, string_start};

  always_ff @(posedge gated_clk) begin
    if (entry_write)
      queue[queue_write[3:0]] <= entry;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      queue_write <= 5'd0;
    else if (entry_write)
      queue_write <= queue_write + 5'd1;
  end

  // --------------------------------------------------------------------------
  // Drain side
  // --------------------------------------------------------------------------

  logic [13:0] head_entry;
  logic [13:0] next_entry;
  logic [11:0] head_start;
  logic        head_marker;
  logic [7:0]  word_index;
  logic        last_word;
  logic        item_done;

  // The head entry is kept in a register, so that the drain descriptors
  // start from flops. The entry behind it is read ahead of the pop.
  assign next_entry = queue[4'(queue_read[3:0] + 4'd1)];

  always_ff @(posedge gated_clk) begin
    if (drain_grant && item_done) begin
      if (queue_count > 5'd1)
        head_entry <= next_entry;
      else
        head_entry <= entry;
    end else if (queue_write == queue_read) begin
      head_entry <= entry;
    end
  end

  assign head_start = head_entry[11:0];
  assign head_marker = head_entry[13];

  assign word_index = draining ? drain_index : head_start[11:4];
  assign last_word = draining ? drain_index == top_address[11:4] : head_start[11:4] == top_address[11:4];
  assign item_marker = !draining & head_marker;
  assign item_error = head_entry[12];
  assign item_first = draining ? 4'd0 : head_start[3:0];
  assign item_last = last_word ? top_address[3:0] : 4'hF;
  assign item_done = item_marker | last_word;

  always_ff @(posedge gated_clk) begin
    if (rst)
      queue_read <= 5'd0;
    else if (drain_grant && item_done)
      queue_read <= queue_read + 5'd1;
  end

  // State after this cycle, for the packer's choice of the next grant. An
  // entry written in this cycle is seen a cycle later.
  assign ready_next = (queue_count > 5'd1) | ((queue_count == 5'd1) & !(grant_copy & item_done));
  assign active_next = grant_copy ? !item_marker & !last_word : draining;

  // Space is released only when the top word of a string has been read, or
  // by a marker
  always_ff @(posedge gated_clk) begin
    if (rst)
      top_address <= 12'hFFF;
    else if (drain_grant && item_done)
      top_address <= head_marker ? head_start : head_start - 12'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      draining <= 1'b0;
    else if (drain_grant)
      draining <= !item_marker & !last_word;
  end

  always_ff @(posedge gated_clk) begin
    if (drain_grant) begin
      drain_index <= word_index + 8'd1;
      read_index <= word_index;
    end
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  assign ram_enable = full_valid | read_now;
  assign ram_address = read_now ? word_index : full_index;

  lzwd_stack_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (full_word),
    .read_data  (ram_read_data)
  );

  // A word still held in a buffer is served from it, one cycle after the grant
  always_comb begin
    if (read_index == push_address[11:4])
      drain_data = fill_word;
    else if (full_valid && read_index == full_index)
      drain_data = full_word;
    else
      drain_data = ram_read_data;
  end

  // --------------------------------------------------------------------------
  // Room and fill level
  // --------------------------------------------------------------------------

  // The word that holds the oldest undrained byte is never written, so free
  // space ends at the top of the word above it. A difference of zero means
  // that the stack is empty, so room keeps one byte spare to avoid the same
  // difference on a full stack.
  logic [11:0] free_bytes;
  logic        empty;
  logic        bytes_ok;
  logic        entries_ok;

  assign free_bytes = push_address - {top_address[11:4], 4'hF};
  assign empty = free_bytes == 12'd0;

  always_comb begin
    case (push_count)
      2'd0:    bytes_ok = free_bytes >= 12'd5;
      2'd1:    bytes_ok = free_bytes >= 12'd6;
      default: bytes_ok = free_bytes >= 12'd7;
    endcase
  end

  assign entries_ok = entry_write ? queue_count <= 5'd13 : queue_count <= 5'd14;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stack_room <= 1'b0;
      free_level <= 8'hFF;
    end else begin
      stack_room <= (empty | bytes_ok) & entries_ok;
      free_level <= empty ? 8'hFF : free_bytes[11:4];
    end
  end

  assign holding = (push_address != top_address) | (queue_count != 5'd0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Never write over an undrained byte
  always_ff @(posedge clk) begin
    if (!rst && push_valid)
      assert (empty || free_bytes > 12'(push_count));
  end

  // Never overflow the string queue
  always_ff @(posedge clk) begin
    if (!rst && entry_write)
      assert (queue_count < 5'd16);
  end

  // Grants only with an entry
  always_ff @(posedge clk) begin
    if (!rst && drain_grant)
      assert (queue_count != 5'd0);
  end

  // A word completes at most every seventh push, so a waiting word is
  // written before the full word is loaded again
  always_ff @(posedge clk) begin
    if (!rst && push_valid && push_address[3:1] == 3'd0)
      assert (!full_valid);
  end

  // A marker releases only bytes already pushed
  always_ff @(posedge clk) begin
    if (!rst && drain_grant && item_marker)
      assert (12'(top_address - head_start) <= 12'(top_address - push_address));
  end

  // Never a marker with a push
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(job_end && push_valid));
  end

endmodule
