// ============================================================================
// lzwd_engine.sv  Shared chain engine and dictionary banks
// ============================================================================

module lzwd_engine #(
  parameter int STREAMS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [STREAMS-1:0]       code_valid,
  input  logic [STREAMS-1:0]       code_end,
  input  logic [STREAMS-1:0]       code_error,
  input  logic [STREAMS-1:0]       code_root,
  input  logic [STREAMS-1:0]       code_kwk,
  input  logic [STREAMS-1:0]       code_create,
  input  logic [STREAMS-1:0][11:0] code_value,
  input  logic [STREAMS-1:0][11:0] code_entry,
  output logic [STREAMS-1:0]       code_pop,

  input  logic [STREAMS-1:0]       stack_room,
  output logic [STREAMS-1:0]       push_valid,
  output logic [STREAMS-1:0]       push_two,
  output logic [STREAMS-1:0][7:0]  push_byte0,
  output logic [STREAMS-1:0][7:0]  push_byte1,
  output logic [STREAMS-1:0]       push_string_end,
  output logic [STREAMS-1:0]       job_end,
  output logic [STREAMS-1:0]       job_error,

  output logic                     busy
);

  localparam int BANKS   = 2 * STREAMS;
  localparam int SOURCES = 3 * STREAMS;

  // ==========================================================================
  // Per-stream walkers
  // ==========================================================================

  logic [STREAMS-1:0]       request;
  logic [STREAMS-1:0][11:0] request_address;
  logic [STREAMS-1:0]       request_bypass;
  logic [STREAMS-1:0]       request_urgent;
  logic [STREAMS-1:0]       grant;
  logic [STREAMS-1:0]       return_ready;
  logic [STREAMS-1:0]       return_write;
  logic [STREAMS-1:0]       return_bank;
  logic [STREAMS-1:0]       write_pending;
  logic [STREAMS-1:0][11:0] entry_address;
  logic [STREAMS-1:0][27:0] entry_word;
  logic [STREAMS-1:0]       walker_busy;

  logic                     take_fast;
  logic [STREAMS-1:0]       data_stream;
  logic [11:0]              data_prefix;
  logic [7:0]               data_suffix;
  logic [7:0]               data_first;
  logic                     data_root;

  for (genvar s = 0; s < STREAMS; s++) begin : g_walker
    lzwd_walker u_walker (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .code_valid      (code_valid[s]),
      .code_end        (code_end[s]),
      .code_error      (code_error[s]),
      .code_root       (code_root[s]),
      .code_kwk        (code_kwk[s]),
      .code_create     (code_create[s]),
      .code_value      (code_value[s]),
      .code_entry      (code_entry[s]),
      .code_pop        (code_pop[s]),
      .stack_room      (stack_room[s]),
      .push_valid      (push_valid[s]),
      .push_two        (push_two[s]),
      .push_byte0      (push_byte0[s]),
      .push_byte1      (push_byte1[s]),
      .push_string_end (push_string_end[s]),
      .job_end         (job_end[s]),
      .job_error       (job_error[s]),
      .request         (request[s]),
      .request_address (request_address[s]),
      .request_bypass  (request_bypass[s]),
      .request_urgent  (request_urgent[s]),
      .grant           (grant[s]),
      .return_ready    (return_ready[s]),
      .return_write    (return_write[s]),
      .return_bank     (return_bank[s]),
      .returning       (data_stream[s]),
      .advance         (take_fast),
      .data_prefix     (data_prefix),
      .data_suffix     (data_suffix),
      .data_first      (data_first),
      .data_root       (data_root),
      .write_pending   (write_pending[s]),
      .entry_address   (entry_address[s]),
      .entry_word      (entry_word[s]),
      .busy            (walker_busy[s])
    );
  end

  // ==========================================================================
  // Pipeline clock gates
  // ==========================================================================

  logic issue;
  logic address_valid;
  logic access_valid;
  logic access_bypass;
  logic data_valid;
  logic pipe_clk;
  logic pipe_enable;
  logic read_clk;
  logic read_enable;

  // An issue needs a request or returning data, so the enable is taken from
  // registers and stays off the select path.
  assign pipe_enable = rst | (request != '0) | address_valid | access_valid | data_valid;
  assign read_enable = rst | (access_valid & !access_bypass);

  lzwd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  lzwd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  // Requests come from registers, so the waiting pick settles while the read
  // data is selected. Only the returning stream's choice waits for the data.
  logic [STREAMS-1:0] urgent_requests;
  logic               any_urgent;
  logic [STREAMS-1:0] candidates;
  logic [STREAMS-1:0] pick;
  logic [11:0]        pick_address;
  logic               pick_bypass;

  assign urgent_requests = request & request_urgent;
  assign any_urgent      = (urgent_requests != '0);
  assign candidates      = any_urgent ? urgent_requests : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      pick[s] = candidates[s] & !seen;
      seen = seen | candidates[s];
    end
  end

  always_comb begin
    pick_address = 12'h000;
    for (int s = 0; s < STREAMS; s++) begin
      pick_address = pick_address | (request_address[s] & {12{pick[s]}});
    end
  end

  assign pick_bypass = ((pick & request_bypass) != '0);

  // ==========================================================================
  // Read data select and next address
  // ==========================================================================

  logic [BANKS-1:0][27:0] read_word;
  logic [SOURCES-1:0]     data_select;
  logic [27:0]            data_word;
  logic                   return_ok;
  logic                   return_write_now;
  logic                   return_bank_now;
  logic                   bank_clash;
  logic                   continue_walk;
  logic [11:0]            next_address;
  logic [STREAMS-1:0]     next_stream;
  logic                   next_bypass;

  always_comb begin
    data_word = 28'h0;
    for (int k = 0; k < BANKS; k++) begin
      data_word = data_word | (read_word[k] & {28{data_select[k]}});
    end
    for (int s = 0; s < STREAMS; s++) begin
      data_word = data_word | (entry_word[s] & {28{data_select[BANKS + s]}});
    end
  end

  assign data_prefix = data_word[11:0];
  assign data_suffix = data_word[19:12];
  assign data_first  = data_word[27:20];
  assign data_root   = (data_prefix[11:8] == 4'h0);

  assign return_ok        = ((data_stream & return_ready) != '0);
  assign return_write_now = ((data_stream & return_write) != '0);
  assign return_bank_now  = ((data_stream & return_bank) != '0);

  // A write set in this cycle lands on the same edge as a read issued now.
  assign bank_clash    = return_write_now & (data_prefix[11] == return_bank_now);
  assign continue_walk = data_valid & !data_root & return_ok & !bank_clash;

  assign take_fast    = continue_walk & !any_urgent;
  assign issue        = take_fast | (request != '0);
  assign grant        = take_fast ? '0 : pick;
  assign next_address = take_fast ? data_prefix : pick_address;
  assign next_stream  = take_fast ? data_stream : pick;
  assign next_bypass  = !take_fast & pick_bypass;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic [11:0]        address_value;
  logic [STREAMS-1:0] address_stream;
  logic               address_bypass;
  logic [STREAMS-1:0] access_stream;
  logic               access_bank;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      access_valid  <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      address_valid <= issue;
      access_valid  <= address_valid;
      data_valid    <= access_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    address_value  <= next_address;
    address_stream <= next_stream;
    address_bypass <= next_bypass;
    access_stream  <= address_stream & {STREAMS{address_valid}};
    access_bank    <= address_value[11];
    access_bypass  <= address_bypass;
  end

  always_ff @(posedge pipe_clk) begin
    data_stream <= access_stream;
    for (int s = 0; s < STREAMS; s++) begin
      data_select[2*s]         <= access_stream[s] & !access_bank & !access_bypass;
      data_select[2*s + 1]     <= access_stream[s] & access_bank & !access_bypass;
      data_select[BANKS + s]   <= access_stream[s] & access_bypass;
    end
  end

  // ==========================================================================
  // Dictionary banks
  // ==========================================================================

  // Bank 0 holds codes 0 to 2047 and bank 1 codes 2048 to 4095. A pending
  // write always takes its bank, and the scheduler keeps the stream's read
  // off that bank in the same cycle.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_banks
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic        bank_read;
      logic        bank_write;
      logic [10:0] bank_address;
      logic [38:0] bank_data;
      logic [10:0] bank_unused;

      assign bank_read    = address_valid & address_stream[s] & (address_value[11] == b[0]) & !address_bypass;
      assign bank_write   = write_pending[s] & (entry_address[s][11] == b[0]);
      assign bank_address = bank_write ? entry_address[s][10:0] : address_value[10:0];

      lzwd_dict_ram u_ram (
        .clk        (clk),
        .enable     (bank_read | bank_write),
        .write      (bank_write),
        .address    (bank_address),
        .write_data ({11'h000, entry_word[s]}),
        .read_data  (bank_data)
      );

      // upper bits are written as zero
      assign bank_unused = bank_data[38:28];

      always_ff @(posedge read_clk) begin
        read_word[2*s + b] <= bank_data[27:0];
      end

      always @(posedge clk) begin
        if (!rst)
          assert (!(bank_read & bank_write));
      end
    end
  end

  assign busy = (walker_busy != '0) | address_valid | access_valid | data_valid;

endmodule
