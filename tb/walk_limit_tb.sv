// ============================================================================
// walk_limit_tb.sv  Walk limit E4 on a corrupted dictionary
// ============================================================================

module walk_limit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STREAMS     = 7;
  localparam int SCAN_CHAINS = 32;

  localparam real CORE_PERIOD = 1.176;
  localparam real FAB_PERIOD  = 1.876;
  localparam real DRIVE_DELAY = 0.100;

  localparam int READ_LIMIT  = 3838;
  localparam int WALK_STREAM = 3;
  localparam int OTHER       = 5;
  localparam int EOI         = 257;
  localparam int SETTLE      = 400;      // core, part of a packet decoded
  localparam int DONE_WAIT   = 40000;    // core, longest wait for a done pulse
  localparam int MAX_BYTES   = 1024;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   core_clk;
  logic                   fab_clk;
  logic                   core_rst_n;
  logic                   fab_rst_n;
  logic [63:0]            s_axis_tdata;
  logic [7:0]             s_axis_tkeep;
  logic                   s_axis_tlast;
  logic [2:0]             s_axis_tdest;
  logic                   s_axis_tuser;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic [STREAMS-1:0]     s_axis_room;
  logic [63:0]            m_axis_tdata;
  logic [7:0]             m_axis_tkeep;
  logic                   m_axis_tlast;
  logic [2:0]             m_axis_tdest;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   sb_enable;
  logic                   sb_idle;
  logic [STREAMS-1:0]     sb_done;
  logic [STREAMS-1:0]     sb_error;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  kiviuq_lzwd dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_room   (s_axis_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .sb_enable     (sb_enable),
    .sb_idle       (sb_idle),
    .sb_done       (sb_done),
    .sb_error      (sb_error),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(0.411);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          fails;
  int          walk_reads;
  bit          count_reads;
  // Arrays of queues are avoided, as in the sign-off bench, because a push
  // onto one element lands on every later one as well in Verilator 5.046
  logic [7:0]  out_bytes     [STREAMS][MAX_BYTES];
  int          out_count     [STREAMS];
  logic [7:0]  expected      [STREAMS][MAX_BYTES];
  int          expected_count[STREAMS];
  int          done_pulses   [STREAMS];
  int          error_pulses  [STREAMS];
  int          packets       [STREAMS];

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL walk_limit: %s (t=%0.3f ns)", message, $realtime);
  endfunction

  // ==========================================================================
  // Code streams
  // ==========================================================================

  // Nine-bit codes, most significant bit first, as a job of fewer than 250
  // codes is read with the reset configuration
  function automatic void pack_codes(int codes [$], ref logic [7:0] bytes [$], output int bits);
    logic [7:0] current;
    int         filled;
    bytes.delete();
    current = '0;
    filled  = 0;
    bits    = 0;
    foreach (codes[i]) begin
      for (int b = 8; b >= 0; b--) begin
        current = {current[6:0], 1'(codes[i] >> b)};
        filled++;
        bits++;
        if (filled == 8) begin
          bytes.push_back(current);
          current = '0;
          filled  = 0;
        end
      end
    end
    if (filled != 0)
      bytes.push_back(current << (8 - filled));
  endfunction

  // Plain LZW coder, for jobs of fewer than 250 codes without Clear
  function automatic void lzw_codes(logic [7:0] data [$], ref int codes [$]);
    int dictionary [int];
    int next_entry;
    int current;
    int key;
    codes.delete();
    next_entry = 258;
    current = int'(data[0]);
    for (int i = 1; i < data.size(); i++) begin
      key = (current << 8) | int'(data[i]);
      if (dictionary.exists(key)) begin
        current = dictionary[key];
      end else begin
        codes.push_back(current);
        dictionary[key] = next_entry++;
        current = int'(data[i]);
      end
    end
    codes.push_back(current);
    codes.push_back(EOI);
  endfunction

  function automatic void text_bytes(string text, ref logic [7:0] data [$]);
    data.delete();
    for (int i = 0; i < text.len(); i++)
      data.push_back(text[i]);
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  task automatic send_beat(int dest, logic [63:0] data, logic [7:0] keep, bit last);
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tkeep  = keep;
    s_axis_tlast  = last;
    s_axis_tdest  = 3'(dest);
    s_axis_tuser  = 1'b0;
    do
      @(posedge fab_clk);
    while (s_axis_tready !== 1'b1);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
  endtask

  // Bytes first to last of a stream, eight to a beat, TLAST on the last
  // beat when last is set
  task automatic send_bytes(int dest, logic [7:0] bytes [$], int first, int last_byte, bit last);
    logic [63:0] data;
    logic [7:0]  keep;
    int          position;
    position = first;
    while (position < last_byte) begin
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 8 && position < last_byte; lane++) begin
        data[8*lane +: 8] = bytes[position++];
        keep[lane] = 1'b1;
      end
      send_beat(dest, data, keep, last && position == last_byte);
    end
  endtask

  function automatic void expect_byte(int dest, logic [7:0] value);
    if (expected_count[dest] < MAX_BYTES)
      expected[dest][expected_count[dest]++] = value;
  endfunction

  task automatic send_job(int dest, string text);
    logic [7:0] data  [$];
    logic [7:0] bytes [$];
    int         codes [$];
    int         bits;
    text_bytes(text, data);
    lzw_codes(data, codes);
    pack_codes(codes, bytes, bits);
    foreach (data[i])
      expect_byte(dest, data[i]);
    send_bytes(dest, bytes, 0, bytes.size(), 1'b1);
  endtask

  // ==========================================================================
  // Sink and sideband
  // ==========================================================================

  always @(posedge fab_clk) begin
    int dest;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      dest = int'(m_axis_tdest);
      if (dest >= STREAMS) begin
        fail($sformatf("m_axis beat with TDEST %0d", dest));
      end else begin
        for (int lane = 0; lane < 8; lane++)
          if (m_axis_tkeep[lane] && out_count[dest] < MAX_BYTES)
            out_bytes[dest][out_count[dest]++] = m_axis_tdata[8*lane +: 8];
        if (m_axis_tlast)
          packets[dest]++;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (sb_done[s] === 1'b1)
        done_pulses[s]++;
      if (sb_error[s] === 1'b1)
        error_pulses[s]++;
    end
  end

  // Reads of the walking stream's two dictionary banks
  always @(posedge core_clk) begin
    if (count_reads) begin
      if (dut.u_decoder.u_engine.g_stream_banks[WALK_STREAM].g_bank[0].u_ram.u_macro.ce_in === 1'b1 &&
          dut.u_decoder.u_engine.g_stream_banks[WALK_STREAM].g_bank[0].u_ram.u_macro.we_in === 1'b0)
        walk_reads++;
      if (dut.u_decoder.u_engine.g_stream_banks[WALK_STREAM].g_bank[1].u_ram.u_macro.ce_in === 1'b1 &&
          dut.u_decoder.u_engine.g_stream_banks[WALK_STREAM].g_bank[1].u_ram.u_macro.we_in === 1'b0)
        walk_reads++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic wait_done(int dest, int count);
    int cycles;
    cycles = 0;
    while (done_pulses[dest] < count && cycles < DONE_WAIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (done_pulses[dest] < count)
      fail($sformatf("stream %0d: %0d done pulses after %0d core cycles, expected %0d",
                     dest, done_pulses[dest], DONE_WAIT, count));
  endtask

  function automatic void check_packets(int dest, int count, int errors);
    if (packets[dest] != count)
      fail($sformatf("stream %0d: %0d output packets, expected %0d", dest, packets[dest], count));
    if (done_pulses[dest] != count || error_pulses[dest] != errors)
      fail($sformatf("stream %0d: %0d done and %0d error pulses, expected %0d and %0d",
                     dest, done_pulses[dest], error_pulses[dest], count, errors));
    if (out_count[dest] != expected_count[dest])
      fail($sformatf("stream %0d: %0d bytes out, expected %0d",
                     dest, out_count[dest], expected_count[dest]));
    for (int i = 0; i < expected_count[dest]; i++) begin
      if (i < out_count[dest] && out_bytes[dest][i] !== expected[dest][i]) begin
        fail($sformatf("stream %0d byte %0d: %h, expected %h",
                       dest, i, out_bytes[dest][i], expected[dest][i]));
        break;
      end
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam string OTHER_TEXT =
    "ABABABABABAB a stream that decodes beside the walk, ABABABABAB, and on after it";

  initial begin
    int         codes [$];
    logic [7:0] bytes [$];
    int         bits;
    int         held;

    fails = 0;
    walk_reads = 0;
    count_reads = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tdest  = '0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b1;
    sb_enable     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    for (int s = 0; s < STREAMS; s++) begin
      done_pulses[s]    = 0;
      error_pulses[s]   = 0;
      packets[s]        = 0;
      out_count[s]      = 0;
      expected_count[s] = 0;
    end

    // Reset and input enable
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(20.0);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (12) @(posedge core_clk);
    sb_enable = 1'b1;
    repeat (12) @(posedge fab_clk);

    // Entries 258 to 261 (AB, BC, CD, DE) are written while the packet is
    // held before code 258
    codes = '{65, 66, 67, 68, 69, 258, 70, 71, 72, EOI};
    pack_codes(codes, bytes, bits);
    held = (5 * 9 + 7) / 8;
    send_bytes(WALK_STREAM, bytes, 0, held, 1'b0);
    repeat (SETTLE) @(posedge core_clk);

    // Corrupt entries 258 and 259 so that each names the other as prefix
    dut.u_decoder.u_engine.g_stream_banks[WALK_STREAM].g_bank[0].u_ram.u_macro.memory[258] =
      {11'd0, 8'h41, 8'h42, 12'd259};
    dut.u_decoder.u_engine.g_stream_banks[WALK_STREAM].g_bank[0].u_ram.u_macro.memory[259] =
      {11'd0, 8'h42, 8'h43, 12'd258};

    // The walk of code 258, and another stream's job sent while it runs.
    // Only the bytes before the failing code come out.
    for (int i = 0; i < 5; i++)
      expect_byte(WALK_STREAM, 8'h41 + 8'(i));
    count_reads = 1'b1;
    send_bytes(WALK_STREAM, bytes, held, bytes.size(), 1'b1);
    send_job(OTHER, OTHER_TEXT);
    wait_done(WALK_STREAM, 1);
    count_reads = 1'b0;
    if (walk_reads != READ_LIMIT)
      fail($sformatf("stream %0d: the walk ended after %0d dictionary reads, expected %0d",
                     WALK_STREAM, walk_reads, READ_LIMIT));
    $display("walk of stream %0d ended after %0d reads", WALK_STREAM, walk_reads);

    // The failed stream and the other go on with new jobs
    send_job(WALK_STREAM, "ABABABAB after the walk limit");
    send_job(OTHER, "a second job beside the failed stream");
    wait_done(WALK_STREAM, 2);
    wait_done(OTHER, 2);
    repeat (200) @(posedge core_clk);

    check_packets(WALK_STREAM, 2, 1);
    check_packets(OTHER, 2, 0);
    for (int s = 0; s < STREAMS; s++)
      if (s != WALK_STREAM && s != OTHER && (packets[s] != 0 || done_pulses[s] != 0))
        fail($sformatf("stream %0d: output without input", s));
    if (sb_idle !== 1'b1)
      fail("sb_idle low at the end");

    if (fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL walk_limit: %0d failures", fails);
      $error("BENCH FAIL walk_limit");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("BENCH FAIL walk_limit: time limit");
    $error("BENCH FAIL walk_limit");
    $finish;
  end

endmodule
