// ============================================================================
// kiviuq_lzwd_tb.sv  Self-checking testbench of the LZW decoder
// ============================================================================

module kiviuq_lzwd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STREAMS     = 7;
  localparam int SCAN_CHAINS = 32;
  localparam int LANES       = 8;
  localparam int DEPTH       = 200000;
  localparam int WORDS       = DEPTH + 16;
  localparam int MAX_JOBS    = 4096;

  localparam logic [1:0] RESET_CONFIG = 2'b10;

  localparam real FAB_PERIOD   = 1.876;
  localparam real RESET_LENGTH = 8.0;
  localparam real EDGE_GUARD   = 0.006;
  localparam real DRIVE_DELAY  = 0.100;
  localparam real WATCH_NS     = 40000.0;
  localparam real LIMIT_NS     = 4000000.0;

  // Crossing latencies, in cycles of the clock named. The design's limit is
  // counted to the edge that sets the output, and the bench sees that edge's
  // value one edge later.
  localparam int DONE_LATENCY = 5 + 1;    // core, TLAST accepted to sb_done
  localparam int IDLE_FALL    = 6 + 1;    // core, job start to sb_idle low
  localparam int GATE_GRACE   = 5 + 1;    // fab, sb_enable sampled to s_axis_tready

  // Grace windows without a stated limit
  localparam int ROOM_QUIET   = 48;       // fab, quiet stream to room flag high
  localparam int IDLE_RISE    = 24;       // core, last done pulse to sb_idle high
  localparam int SETTLE       = 8;        // core, reset release to sb_enable rise
  localparam int TLAST_HOLD   = 40;       // fab, sink stall on a TLAST beat

  // A registered source sends two beats after its room flag falls. One more
  // is sent on a low flag, which uses the full allowance of three.
  localparam int LATE_BEATS = 1;

  // Stack fill and room probe. The room flag falls with 3 places left in
  // the stream's buffer. The input slice then holds one beat in its
  // register and one in its skid slot before TREADY falls.
  localparam int HOLD_QUIET  = 3000;     // fab, quiet ports before the sink is held
  localparam int FILL_LANE   = 13000;    // core, one stack's fill of 4,090 bytes
  localparam int PROBE_GAP   = 16;       // fab, between the beats of a paced source
  localparam int PROBE_BEATS = 3 + 2;    // beats taken after a settled room flag falls
  localparam int PROBE_WAIT  = 60;       // fab, TREADY low before the probe ends

  localparam int MAX_FAILS = 20;
  localparam int RESET_STEPS = 32;

  // Source policies
  localparam int ROUND_ROBIN = 0;
  localparam int BURST       = 1;
  localparam int PACKET      = 2;
  localparam int BURST_BEATS = 16;

  // Sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_HOLD   = 3;

  // Reset kinds
  localparam int RESET_CORE       = 0;
  localparam int RESET_FAB        = 1;
  localparam int RESET_BOTH       = 2;
  localparam int RESET_CORE_FIRST = 3;
  localparam int RESET_FAB_FIRST  = 4;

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
  // Run selection and clocks
  // ==========================================================================

  function automatic string test_arg();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

  function automatic real core_period_arg();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    return period;
  endfunction

  // The fabric clock starts at an odd picosecond, so its edges never meet
  // the core clock's even-picosecond edges. Each reset run starts it at
  // another phase.
  function automatic real fab_offset_arg();
    string name;
    name = test_arg();
    if (name == "reset_fab")
      return 0.733;
    if (name == "reset_both")
      return 1.059;
    return 0.411;
  endfunction

  initial begin
    real half;
    half = core_period_arg() / 2.0;
    core_clk = 1'b0;
    forever begin
      #(half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real offset;
    offset = fab_offset_arg();
    fab_clk = 1'b0;
    #(offset);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  // Word layout: [95:88] TDEST, [87:80] flags (TLAST, TUSER), [79:72] TKEEP,
  // [63:0] TDATA. The last word of a file has FF in its stream byte.
  logic [95:0] in_mem  [WORDS];
  logic [95:0] out_mem [WORDS];
  logic [95:0] job_mem [WORDS];
  int          in_words;
  int          out_words;
  int          job_words;

  // Word indices per stream. Arrays of queues are avoided, since Verilator
  // 5.046 adds a push_back on one element to every later element as well.
  int          in_list   [LANES][DEPTH];
  int          in_size   [LANES];
  int          out_list  [STREAMS][DEPTH];
  int          out_size  [STREAMS];
  int          job_list  [STREAMS][MAX_JOBS];
  int          job_size  [STREAMS];

  // Per job of each stream, with one extra entry for the tail after the last
  // job: where its input region and its output start, and the pending
  // configuration at the start of its region
  int          job_in_start  [STREAMS][MAX_JOBS + 1];
  int          job_out_start [STREAMS][MAX_JOBS + 1];
  logic [1:0]  job_config    [STREAMS][MAX_JOBS + 1];
  int          job_count     [STREAMS];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  real         core_period;
  int          fails;
  bit          monitors_on;
  bit          finished;
  int unsigned random_state;

  // Source
  int          source_policy;
  bit          room_rule_kept;
  int          rule_stalls;
  int          gap_percent;
  int          src_pos      [LANES];
  int          job_limit    [STREAMS];
  bit          inject_valid [STREAMS];
  logic [1:0]  inject_config[STREAMS];
  int          late         [STREAMS];
  logic [STREAMS-1:0] room_q;
  bit          src_valid;
  bit          drive_valid;
  logic [95:0] drive_word;
  int          cur_lane;
  bit          cur_inject;
  bit          packet_closed;
  int          burst_count;
  int          rr_lane;
  int          holds_open   [LANES];
  int          holds_passed [LANES];
  int          probe_lane;
  bit          probe_ignore_room;
  longint      probe_last;

  // Sink
  int          sink_mode;
  int          sink_percent;
  int          sink_on_cycles;
  int          sink_off_cycles;
  int          sink_phase;
  bit          tlast_stall;
  int          tlast_wait;
  bit          sink_force;
  bit          drive_ready;

  // Scoreboards
  int          started      [STREAMS];
  bit          in_packet    [STREAMS];
  int          done_count   [STREAMS];
  int          tlast_count  [STREAMS];
  longint      tlast_mark   [STREAMS][MAX_JOBS];
  int          out_pos      [STREAMS];
  longint      last_accept_fab [STREAMS];
  int          accepted_beats;
  real         last_accept_time;
  real         last_progress;

  // Monitors
  longint      fab_cycle;
  longint      core_cycle;
  real         last_core_edge;
  int          core_high_cycles;
  int          core_low_cycles;
  int          busy_cycles;
  int          quiet_cycles;
  bit          gate_open_prev;
  int          gate_count;
  bit          input_armed;
  bit          restart_pending;
  bit          post_reset_quiet;
  int          reset_count;
  int          both_transfers;
  int          prev_reset_count;
  bit          prev_stalled;
  logic [63:0] prev_data;
  logic [7:0]  prev_keep;
  logic        prev_last;
  logic [2:0]  prev_dest;

  // Throughput window
  bit          window_open;
  longint      window_first_core;
  longint      window_last_core;
  longint      out_bytes;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL %s: %s (t=%0.3f ns)", test_name, message, $realtime);
    if (fails >= MAX_FAILS)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, fails);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int percent_roll();
    return int'(next_random() % 100);
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic bit near_edge(real t, real reference, real period);
    real offset;
    offset = t - reference;
    offset = offset - period * $floor(offset / period);
    return (offset < EDGE_GUARD) || (period - offset < EDGE_GUARD);
  endfunction

  // ==========================================================================
  // Vector loading
  // ==========================================================================

  function automatic int find_sentinel(string file, ref logic [95:0] mem [WORDS]);
    for (int i = 0; i < DEPTH; i++) begin
      if (mem[i][95:88] === 8'hFF)
        return i;
    end
    fail($sformatf("%s has no end word", file));
    return 0;
  endfunction

  task automatic clear_vectors();
    for (int i = 0; i < WORDS; i++) begin
      in_mem[i]  = '0;
      out_mem[i] = '0;
      job_mem[i] = '0;
    end
    for (int l = 0; l < LANES; l++)
      in_size[l] = 0;
    for (int s = 0; s < STREAMS; s++) begin
      out_size[s]  = 0;
      job_size[s]  = 0;
      job_count[s] = 0;
      job_in_start[s][0]  = 0;
      job_out_start[s][0] = 0;
      job_config[s][0]    = RESET_CONFIG;
    end
    in_words  = 0;
    out_words = 0;
    job_words = 0;
  endtask

  // Vector stream v goes to stream (v + rotation) mod STREAMS, so that one
  // case can reach every stream's own logic.
  function automatic int rotated(logic [7:0] dest, int rotation);
    if (int'(dest) >= STREAMS)
      return int'(dest);
    return (int'(dest) + rotation) % STREAMS;
  endfunction

  task automatic load_case(string name, int rotation);
    string path;
    int    lane;
    path = {"tests/cases/", name};
    $readmemh({path, ".in.hex"}, in_mem);
    $readmemh({path, ".out.hex"}, out_mem);
    $readmemh({path, ".jobs.hex"}, job_mem);
    in_words  = find_sentinel({name, ".in.hex"}, in_mem);
    out_words = find_sentinel({name, ".out.hex"}, out_mem);
    job_words = find_sentinel({name, ".jobs.hex"}, job_mem);

    for (int i = 0; i < in_words; i++) begin
      lane = rotated(in_mem[i][95:88], rotation);
      if (lane >= LANES)
        fail($sformatf("%s.in.hex word %0d: TDEST %0d", name, i, in_mem[i][95:88]));
      else
        in_list[lane][in_size[lane]++] = i;
    end
    for (int i = 0; i < out_words; i++) begin
      lane = rotated(out_mem[i][95:88], rotation);
      if (lane >= STREAMS)
        fail($sformatf("%s.out.hex word %0d: TDEST %0d", name, i, out_mem[i][95:88]));
      else
        out_list[lane][out_size[lane]++] = i;
    end
    for (int i = 0; i < job_words; i++) begin
      lane = rotated(job_mem[i][95:88], rotation);
      if (lane >= STREAMS)
        fail($sformatf("%s.jobs.hex word %0d: stream %0d", name, i, job_mem[i][95:88]));
      else if (job_size[lane] >= MAX_JOBS)
        fail($sformatf("%s.jobs.hex: over %0d jobs on stream %0d", name, MAX_JOBS, lane));
      else
        job_list[lane][job_size[lane]++] = i;
    end
    $display("case %s, streams rotated by %0d: %0d input beats, %0d output beats, %0d jobs",
             name, rotation, in_words, out_words, job_words);
  endtask

  // Each stream's beats, expected beats and jobs repeated, for runs that
  // need more traffic than a case holds. Jobs start from an empty dictionary,
  // so a repeated job decodes as it did the first time.
  task automatic repeat_lists(int times);
    int size;
    for (int l = 0; l < LANES; l++) begin
      size = in_size[l];
      for (int k = 1; k < times && in_size[l] + size <= DEPTH; k++) begin
        for (int p = 0; p < size; p++)
          in_list[l][in_size[l] + p] = in_list[l][p];
        in_size[l] += size;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      size = out_size[s];
      for (int k = 1; k < times && out_size[s] + size <= DEPTH; k++) begin
        for (int p = 0; p < size; p++)
          out_list[s][out_size[s] + p] = out_list[s][p];
        out_size[s] += size;
      end
      size = job_size[s];
      for (int k = 1; k < times && job_size[s] + size <= MAX_JOBS; k++) begin
        for (int p = 0; p < size; p++)
          job_list[s][job_size[s] + p] = job_list[s][p];
        job_size[s] += size;
      end
    end
  endtask

  // Repeat each stream whose expected output is below bytes, so that its
  // reversal stack can fill while the sink is held
  task automatic repeat_small_streams(int bytes);
    int total;
    int copies;
    int size_in;
    int size_out;
    int size_job;
    for (int s = 0; s < STREAMS; s++) begin
      total = 0;
      for (int p = 0; p < out_size[s]; p++)
        total += popcount8(out_mem[out_list[s][p]][79:72]);
      size_in  = in_size[s];
      size_out = out_size[s];
      size_job = job_size[s];
      copies   = 1;
      while (total > 0 && total * copies < bytes && in_size[s] + size_in <= DEPTH &&
             out_size[s] + size_out <= DEPTH && job_size[s] + size_job <= MAX_JOBS) begin
        for (int p = 0; p < size_in; p++)
          in_list[s][in_size[s] + p] = in_list[s][p];
        for (int p = 0; p < size_out; p++)
          out_list[s][out_size[s] + p] = out_list[s][p];
        for (int p = 0; p < size_job; p++)
          job_list[s][job_size[s] + p] = job_list[s][p];
        in_size[s]  += size_in;
        out_size[s] += size_out;
        job_size[s] += size_job;
        copies++;
      end
    end
  endtask

  // Re-pack the kept bytes of every packet into beats with random TKEEP
  // holes, some of them with no byte at all. Null bytes are skipped wherever
  // they stand, so the expected output does not change. Packet ends and the
  // order of configuration beats are kept. New words go above the case's.
  task automatic scatter_null_bytes();
    int          next_word;
    int          new_list [DEPTH];
    int          new_size;
    logic [7:0]  pending [$];
    logic [95:0] word;
    next_word = in_words + 1;
    for (int s = 0; s < STREAMS; s++) begin
      new_size = 0;
      for (int p = 0; p < in_size[s]; p++) begin
        word = in_mem[in_list[s][p]];
        if (word[81]) begin
          flush_bytes(s, pending, 1'b0, next_word, new_list, new_size);
          new_list[new_size++] = in_list[s][p];
          continue;
        end
        for (int i = 0; i < 8; i++) begin
          if (word[72 + i])
            pending.push_back(word[8*i +: 8]);
        end
        if (word[80])
          flush_bytes(s, pending, 1'b1, next_word, new_list, new_size);
      end
      flush_bytes(s, pending, 1'b0, next_word, new_list, new_size);
      for (int p = 0; p < new_size; p++)
        in_list[s][p] = new_list[p];
      in_size[s] = new_size;
    end
    $display("null bytes scattered: %0d input beats", next_word - in_words - 1);
  endtask

  task automatic flush_bytes(int stream, ref logic [7:0] pending [$], input bit last,
                             ref int next_word, ref int new_list [DEPTH], ref int new_size);
    logic [7:0]  keep;
    logic [63:0] data;
    int          roll;
    while (pending.size() > 0 || last) begin
      roll = percent_roll();
      keep = (roll < 8) ? 8'h00 : (roll < 20) ? 8'hFF : 8'(next_random());
      data = {next_random(), next_random()};
      for (int i = 0; i < 8; i++) begin
        if (keep[i] && pending.size() > 0)
          data[8*i +: 8] = pending.pop_front();
        else
          keep[i] = 1'b0;
      end
      if (next_word >= DEPTH || new_size >= DEPTH) begin
        fail("no room for re-packed beats");
        pending.delete();
        return;
      end
      in_mem[next_word] = {8'(stream), 7'd0, last && pending.size() == 0, keep, 8'h00, data};
      new_list[new_size++] = next_word++;
      if (last && pending.size() == 0)
        last = 1'b0;
    end
  endtask

  // A configuration-less job in the reset configuration would decode this
  // differently: codes Clear, 'A', 'B', EOI, 9 bits, packed from the least
  // significant bit, with early change off.
  localparam logic [63:0] LSB_JOB_DATA  = 64'h0000_0008_0908_8300;
  localparam logic [7:0]  LSB_JOB_KEEP  = 8'h1F;
  localparam logic [63:0] LSB_JOB_BYTES = 64'h0000_0000_0000_4241;
  localparam logic [1:0]  LSB_JOB_CONFIG = 2'b01;

  // Put the job above in front of every stream's list
  task automatic prepend_lsb_jobs();
    int base;
    base = DEPTH;
    for (int s = 0; s < STREAMS; s++) begin
      in_mem[base + 2*s]     = {8'(s), 8'h02, 8'hFF, 8'h00, 62'd0, LSB_JOB_CONFIG};
      in_mem[base + 2*s + 1] = {8'(s), 8'h01, LSB_JOB_KEEP, 8'h00, LSB_JOB_DATA};
      out_mem[base + s]      = {8'(s), 8'h01, 8'h03, 8'h00, LSB_JOB_BYTES};
      job_mem[base + s]      = {8'(s), 8'h00, 80'd0};
      for (int p = in_size[s] - 1; p >= 0; p--)
        in_list[s][p + 2] = in_list[s][p];
      for (int p = out_size[s] - 1; p >= 0; p--)
        out_list[s][p + 1] = out_list[s][p];
      for (int p = job_size[s] - 1; p >= 0; p--)
        job_list[s][p + 1] = job_list[s][p];
      in_list[s][0]  = base + 2*s;
      in_list[s][1]  = base + 2*s + 1;
      out_list[s][0] = base + s;
      job_list[s][0] = base + s;
      in_size[s]  += 2;
      out_size[s] += 1;
      job_size[s] += 1;
    end
  endtask

  // Job boundaries of each stream. A reset is taken to follow position
  // config_reset_at, so the pending configuration there is the reset one.
  task automatic index_jobs(int config_reset_at);
    logic [95:0] word;
    logic [1:0]  pending;
    bit          open;
    int          jobs;
    int          packets;
    for (int s = 0; s < STREAMS; s++) begin
      pending = RESET_CONFIG;
      open    = 1'b0;
      jobs    = 0;
      job_in_start[s][0] = 0;
      job_config[s][0]   = RESET_CONFIG;
      for (int p = 0; p < in_size[s]; p++) begin
        if (p == config_reset_at) begin
          pending = RESET_CONFIG;
          job_config[s][jobs] = RESET_CONFIG;
        end
        word = in_mem[in_list[s][p]];
        if (word[81]) begin
          pending = word[1:0];
        end else begin
          open = 1'b1;
          if (word[80] && jobs < MAX_JOBS) begin
            open = 1'b0;
            jobs++;
            job_in_start[s][jobs] = p + 1;
            job_config[s][jobs]   = pending;
          end
        end
      end
      if (open)
        fail($sformatf("stream %0d input ends inside a packet", s));
      job_count[s] = jobs;

      packets = 0;
      job_out_start[s][0] = 0;
      for (int p = 0; p < out_size[s]; p++) begin
        if (out_mem[out_list[s][p]][80] && packets < jobs) begin
          packets++;
          job_out_start[s][packets] = p + 1;
        end else if (out_mem[out_list[s][p]][80]) begin
          packets++;
        end
      end
      if (packets != jobs || job_size[s] != jobs || job_out_start[s][jobs] != out_size[s])
        fail($sformatf("stream %0d: %0d input packets, %0d output packets, %0d job words",
                       s, jobs, packets, job_size[s]));
      job_limit[s] = jobs;
    end
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  function automatic int lane_end(int lane);
    if (lane < STREAMS && job_limit[lane] < job_count[lane])
      return job_in_start[lane][job_limit[lane]];
    return in_size[lane];
  endfunction

  function automatic bit lane_has_beat(int lane);
    if (lane < STREAMS && inject_valid[lane])
      return 1'b1;
    return src_pos[lane] < lane_end(lane);
  endfunction

  // A vector word with bit 64 set is a hold point. The source keeps it back
  // until the run opens one more hold of that stream.
  function automatic bit lane_held(int lane);
    if (lane < STREAMS && inject_valid[lane])
      return 1'b0;
    return in_mem[in_list[lane][src_pos[lane]]][64] === 1'b1 && holds_passed[lane] >= holds_open[lane];
  endfunction

  function automatic bit lane_eligible(int lane);
    if (!lane_has_beat(lane) || lane_held(lane))
      return 1'b0;
    if (lane >= STREAMS)
      return 1'b1;
    return !room_rule_kept || (room_q[lane] === 1'b1) || (late[lane] < LATE_BEATS);
  endfunction

  function automatic bit source_empty();
    for (int l = 0; l < LANES; l++) begin
      if (lane_has_beat(l))
        return 1'b0;
    end
    return !src_valid;
  endfunction

  function automatic int pick_lane();
    int lane;
    if (probe_lane >= 0) begin
      if (fab_cycle - probe_last < PROBE_GAP || !lane_has_beat(probe_lane) || lane_held(probe_lane))
        return -1;
      if (!probe_ignore_room && room_q[probe_lane] !== 1'b1)
        return -1;
      return probe_lane;
    end
    if (gap_percent > 0 && percent_roll() < gap_percent)
      return -1;
    if (cur_lane >= 0 && lane_eligible(cur_lane)) begin
      if (source_policy == BURST && burst_count < BURST_BEATS)
        return cur_lane;
      if (source_policy == PACKET && !packet_closed)
        return cur_lane;
    end
    for (int i = 1; i <= LANES; i++) begin
      lane = (rr_lane + i) % LANES;
      if (lane_eligible(lane)) begin
        rr_lane = lane;
        burst_count = 0;
        return lane;
      end
    end
    return -1;
  endfunction

  task automatic present_beat();
    int          lane;
    logic [95:0] word;
    lane = pick_lane();
    if (lane < 0) begin
      src_valid   = 1'b0;
      drive_valid = 1'b0;
      return;
    end
    cur_lane = lane;
    burst_count++;
    if (lane < STREAMS && room_q[lane] !== 1'b1)
      late[lane]++;
    if (lane < STREAMS && inject_valid[lane]) begin
      cur_inject = 1'b1;
      word = {8'(lane), 8'h02, 8'hFF, 8'h00, 62'd0, inject_config[lane]};
    end else begin
      cur_inject = 1'b0;
      word = in_mem[in_list[lane][src_pos[lane]]];
    end
    packet_closed = !word[81] && word[80];
    src_valid = 1'b1;
    drive_valid = 1'b1;
    drive_word  = {8'(lane), word[87:0]};
  endtask

  task automatic take_input_beat();
    logic [95:0] word;
    int          lane;
    lane = cur_lane;
    accepted_beats++;
    last_accept_time = $realtime;
    last_progress    = $realtime;
    post_reset_quiet = 1'b0;
    if (!window_open) begin
      window_open = 1'b1;
      window_first_core = core_cycle;
    end
    if (lane < 0 || !src_valid) begin
      fail("s_axis beat taken that the source did not present");
      return;
    end
    if (lane < STREAMS && cur_inject) begin
      inject_valid[lane] = 1'b0;
      last_accept_fab[lane] = fab_cycle;
      return;
    end
    word = in_mem[in_list[lane][src_pos[lane]]];
    src_pos[lane]++;
    probe_last = fab_cycle;
    if (word[64])
      holds_passed[lane]++;
    if (lane >= STREAMS)
      return;
    last_accept_fab[lane] = fab_cycle;
    if (!word[81]) begin
      if (!in_packet[lane]) begin
        in_packet[lane] = 1'b1;
        started[lane]++;
      end
      if (word[80])
        in_packet[lane] = 1'b0;
    end
  endtask

  // Abandon open packets and restart each stream at the first job whose done
  // pulse is missing. The sink drops what it took of that job.
  task automatic restart_streams();
    int j;
    for (int s = 0; s < STREAMS; s++) begin
      j = done_count[s];
      if (j > job_count[s])
        j = job_count[s];
      src_pos[s]       = job_in_start[s][j];
      inject_valid[s]  = (job_config[s][j] != RESET_CONFIG);
      inject_config[s] = job_config[s][j];
      started[s]       = j;
      in_packet[s]     = 1'b0;
      tlast_count[s]   = j;
      out_pos[s]       = job_out_start[s][j];
      late[s]          = 0;
      last_accept_fab[s] = 0;
    end
    room_q        = '0;
    src_valid     = 1'b0;
    cur_lane      = -1;
    packet_closed = 1'b1;
    prev_stalled  = 1'b0;
    restart_pending = 1'b0;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void check_output_beat(bit taken);
    int          dest;
    int          job;
    logic [95:0] expected;
    bit          same;
    dest = int'(m_axis_tdest);
    if (dest >= STREAMS) begin
      fail($sformatf("m_axis beat with TDEST %0d", dest));
      return;
    end
    job = tlast_count[dest];
    if (out_pos[dest] >= job_out_start[dest][job_limit[dest]]) begin
      fail($sformatf("stream %0d: unexpected m_axis beat after %0d expected beats, keep %h last %b data %h",
                     dest, out_pos[dest], m_axis_tkeep, m_axis_tlast, m_axis_tdata));
      return;
    end
    if (job >= started[dest])
      fail($sformatf("stream %0d: output of job %0d before its input was taken", dest, job));
    expected = out_mem[out_list[dest][out_pos[dest]]];
    same = (m_axis_tkeep === expected[79:72]) && (m_axis_tlast === expected[80]);
    for (int i = 0; i < 8; i++) begin
      if (expected[72 + i] && m_axis_tdata[8*i +: 8] !== expected[8*i +: 8])
        same = 1'b0;
    end
    if (!same)
      fail($sformatf("stream %0d job %0d beat %0d (stream beat %0d): expected keep %h last %b data %h, seen keep %h last %b data %h%s",
                     dest, job, out_pos[dest] - job_out_start[dest][job], out_pos[dest],
                     expected[79:72], expected[80], expected[63:0],
                     m_axis_tkeep, m_axis_tlast, m_axis_tdata, taken ? "" : " (stalled)"));
    if (taken) begin
      out_pos[dest]++;
      out_bytes += popcount8(m_axis_tkeep);
      window_last_core = core_cycle;
      last_progress = $realtime;
      if (m_axis_tlast === 1'b1) begin
        if (tlast_count[dest] < MAX_JOBS)
          tlast_mark[dest][tlast_count[dest]] = core_cycle;
        tlast_count[dest]++;
      end
    end
  endfunction

  // ==========================================================================
  // Fabric clock domain: source, sink and port monitors
  // ==========================================================================

  always @(posedge fab_clk) begin
    bit ports_high;
    bit s_fire;
    bit m_fire;
    bit open_now;
    bit ready;

    fab_cycle++;
    ports_high = (core_rst_n === 1'b1) && (fab_rst_n === 1'b1);
    s_fire = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    m_fire = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);

    if (monitors_on && !finished) begin

      // Unknowns
      if ($isunknown({s_axis_tready, s_axis_room, m_axis_tvalid}))
        fail($sformatf("unknown on s_axis_tready %b, s_axis_room %b or m_axis_tvalid %b",
                       s_axis_tready, s_axis_room, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tdest}))
        fail("unknown on m_axis_tkeep, m_axis_tlast or m_axis_tdest with TVALID");

      // Handshakes in reset
      if (!ports_high && s_fire)
        fail("s_axis handshake while a reset is asserted");
      if (!ports_high && m_fire)
        fail("m_axis handshake while a reset is asserted");
      if ((!ports_high || restart_pending || post_reset_quiet) && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high in or after a reset before new input");

      // Input gate
      open_now = ports_high && input_armed && (sb_enable === 1'b1);
      if (open_now != gate_open_prev)
        gate_count = 0;
      else if (gate_count < 1000000)
        gate_count++;
      gate_open_prev = open_now;
      if (!ports_high || !input_armed) begin
        if (s_axis_tready !== 1'b0 || s_axis_room !== '0)
          fail($sformatf("input open in reset or before sb_enable rose: s_axis_tready %b, s_axis_room %b",
                         s_axis_tready, s_axis_room));
      end else if (gate_count >= GATE_GRACE) begin
        if (open_now && !room_rule_kept && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
          rule_stalls++;
        if (open_now && room_rule_kept && s_axis_tready !== 1'b1)
          fail($sformatf("s_axis_tready low with input enabled and the room rule kept (TVALID %b TDEST %0d)",
                         s_axis_tvalid, s_axis_tdest));
        if (!open_now && (s_axis_tready !== 1'b0 || s_axis_room !== '0))
          fail($sformatf("input open with sb_enable low: s_axis_tready %b, s_axis_room %b",
                         s_axis_tready, s_axis_room));
      end

      // Room of quiet streams
      if (open_now && gate_count >= GATE_GRACE) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (!in_packet[s] && started[s] == done_count[s] &&
              fab_cycle - last_accept_fab[s] > ROOM_QUIET && s_axis_room[s] !== 1'b1)
            fail($sformatf("s_axis_room[%0d] low with nothing held for the stream", s));
        end
      end

      // Output held while stalled
      if (prev_stalled && ports_high && reset_count == prev_reset_count) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== prev_data || m_axis_tkeep !== prev_keep ||
            m_axis_tlast !== prev_last || m_axis_tdest !== prev_dest)
          fail($sformatf("m_axis beat changed while stalled: was dest %0d keep %h last %b data %h, now valid %b dest %0d keep %h last %b data %h",
                         prev_dest, prev_keep, prev_last, prev_data, m_axis_tvalid,
                         m_axis_tdest, m_axis_tkeep, m_axis_tlast, m_axis_tdata));
      end
    end

    if (!finished) begin
      if (s_fire)
        take_input_beat();
      if (monitors_on && m_axis_tvalid === 1'b1)
        check_output_beat(m_fire);
    end

    prev_stalled     = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    prev_data        = m_axis_tdata;
    prev_keep        = m_axis_tkeep;
    prev_last        = m_axis_tlast;
    prev_dest        = m_axis_tdest;
    prev_reset_count = reset_count;

    // Source, held while a reset is asserted
    if (ports_high) begin
      if (restart_pending)
        restart_streams();
      for (int s = 0; s < STREAMS; s++) begin
        if (room_q[s] === 1'b1)
          late[s] = 0;
      end
      if (!src_valid || s_fire)
        present_beat();
    end
    room_q = s_axis_room;

    // Sink
    case (sink_mode)
      SINK_RANDOM: ready = percent_roll() < sink_percent;
      SINK_BURSTS: begin
        sink_phase = (sink_phase + 1) % (sink_on_cycles + sink_off_cycles);
        ready = sink_phase < sink_on_cycles;
      end
      SINK_HOLD:   ready = 1'b0;
      default:     ready = 1'b1;
    endcase
    if (m_fire)
      tlast_wait = 0;
    else if (tlast_stall && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 &&
             tlast_wait < TLAST_HOLD) begin
      tlast_wait++;
      ready = 1'b0;
    end
    if (sink_force || !ports_high)
      ready = 1'b1;
    drive_ready = ready;
  end

  // Inputs change a little after the edge that decided them. Driven at the
  // edge itself, they would race any flop on a gated or buffered clock in
  // the same time step.
  always @(posedge fab_clk) begin
    #(DRIVE_DELAY);
    s_axis_tvalid = drive_valid;
    s_axis_tdata  = drive_word[63:0];
    s_axis_tkeep  = drive_word[79:72];
    s_axis_tlast  = drive_word[80];
    s_axis_tuser  = drive_word[81];
    s_axis_tdest  = drive_word[90:88];
    m_axis_tready = drive_ready;
  end

  // ==========================================================================
  // Core clock domain: done pulses and idle
  // ==========================================================================

  always @(posedge core_clk) begin
    bit ports_high;
    bit outstanding;
    bit quiet;
    int job;

    core_cycle++;
    last_core_edge = $realtime;
    ports_high = (core_rst_n === 1'b1) && (fab_rst_n === 1'b1);
    if (ports_high) begin
      core_high_cycles++;
      core_low_cycles = 0;
    end else begin
      core_high_cycles = 0;
      core_low_cycles++;
    end

    if (monitors_on && !finished) begin
      if ($isunknown({sb_idle, sb_done, sb_error}))
        fail($sformatf("unknown on sb_idle %b, sb_done %b or sb_error %b", sb_idle, sb_done, sb_error));
      // The sideband is cleared by the first core edge of a reset
      if (core_low_cycles >= 2 && (sb_done !== '0 || sb_error !== '0 || sb_idle !== 1'b0))
        fail($sformatf("sb_done %b sb_error %b sb_idle %b while a reset is asserted",
                       sb_done, sb_error, sb_idle));
      if ((sb_error & ~sb_done) !== '0)
        fail($sformatf("sb_error %b without sb_done %b", sb_error, sb_done));

      // Done pulses
      if (ports_high) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (sb_done[s] === 1'b1) begin
            job = done_count[s];
            last_progress = $realtime;
            if (restart_pending || post_reset_quiet) begin
              fail($sformatf("stream %0d: sb_done after a reset before new input", s));
            end else if (job >= job_size[s]) begin
              fail($sformatf("stream %0d: unexpected sb_done after %0d jobs", s, job));
            end else begin
              if (job >= started[s])
                fail($sformatf("stream %0d job %0d: sb_done before its input was taken", s, job));
              if (tlast_count[s] <= job)
                fail($sformatf("stream %0d job %0d: sb_done before its TLAST beat was accepted", s, job));
              if (sb_error[s] !== job_mem[job_list[s][job]][80])
                fail($sformatf("stream %0d job %0d: sb_error %b, expected %b",
                               s, job, sb_error[s], job_mem[job_list[s][job]][80]));
              done_count[s]++;
            end
          end
        end
      end

      // Done latency
      if (ports_high && !restart_pending) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (done_count[s] < tlast_count[s] && done_count[s] < MAX_JOBS &&
              core_cycle - tlast_mark[s][done_count[s]] >= DONE_LATENCY)
            fail($sformatf("stream %0d job %0d: no sb_done within %0d core cycles of its TLAST beat",
                           s, done_count[s], DONE_LATENCY - 1));
        end
      end

      // Idle
      if (ports_high && core_high_cycles >= SETTLE && !restart_pending) begin
        outstanding = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          if (started[s] > done_count[s])
            outstanding = 1'b1;
        end
        busy_cycles = outstanding ? busy_cycles + 1 : 0;
        quiet = !outstanding && ($realtime - last_accept_time > IDLE_RISE * core_period);
        quiet_cycles = quiet ? quiet_cycles + 1 : 0;
        if (busy_cycles >= IDLE_FALL && sb_idle !== 1'b0)
          fail("sb_idle high with a job outstanding");
        if (quiet_cycles > IDLE_RISE && sb_idle !== 1'b1)
          fail("sb_idle low with every job delivered and nothing taken");
      end else begin
        busy_cycles  = 0;
        quiet_cycles = 0;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    forever begin
      #(1000.0);
      if (!finished && $realtime - last_progress > WATCH_NS) begin
        fail($sformatf("no progress for %0.0f ns", $realtime - last_progress));
        report_state();
        finish_run();
      end
      if (!finished && $realtime > LIMIT_NS) begin
        fail("run time limit reached");
        finish_run();
      end
    end
  end

  function automatic void report_state();
    for (int s = 0; s < STREAMS; s++)
      $display("  stream %0d: jobs %0d, started %0d, done %0d, beats out %0d of %0d, input %0d of %0d",
               s, job_count[s], started[s], done_count[s], out_pos[s], out_size[s],
               src_pos[s], in_size[s]);
    $display("  s_axis_room %b s_axis_tready %b s_axis_tvalid %b m_axis_tvalid %b m_axis_tready %b sb_idle %b",
             s_axis_room, s_axis_tready, s_axis_tvalid, m_axis_tvalid, m_axis_tready, sb_idle);
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic drive_enable(logic value);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    sb_enable = value;
  endtask

  task automatic raise_enable();
    drive_enable(1'b0);
    wait_core(SETTLE + 4);
    drive_enable(1'b1);
    input_armed = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    sb_enable  = 1'b0;
    #(0.5);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(20.0);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    wait_core(2);
    monitors_on = 1'b1;
    raise_enable();
  endtask

  function automatic bit jobs_complete();
    for (int s = 0; s < STREAMS; s++) begin
      if (done_count[s] < job_limit[s] || out_pos[s] < job_out_start[s][job_limit[s]])
        return 1'b0;
    end
    return source_empty();
  endfunction

  task automatic wait_jobs();
    while (!jobs_complete() && !finished)
      @(posedge fab_clk);
  endtask

  task automatic wait_accepted(int beats);
    int target;
    target = accepted_beats + beats;
    while (accepted_beats < target && !source_empty() && !finished)
      @(posedge fab_clk);
  endtask

  task automatic wait_done_pulse();
    int total;
    int now;
    total = 0;
    for (int s = 0; s < STREAMS; s++)
      total += done_count[s];
    now = total;
    while (now == total && !source_empty() && !finished) begin
      @(posedge core_clk);
      now = 0;
      for (int s = 0; s < STREAMS; s++)
        now += done_count[s];
    end
  endtask

  // Hold the sink until the input stops for quiet_cycles, so that every
  // stream with input left has stalled on a full stack.
  task automatic stall_until_full(int quiet_cycles);
    int quiet;
    int seen;
    sink_mode = SINK_HOLD;
    quiet = 0;
    seen  = accepted_beats;
    while (quiet < quiet_cycles && !finished) begin
      @(posedge fab_clk);
      last_progress = $realtime;
      if (accepted_beats != seen) begin
        seen  = accepted_beats;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (lane_has_beat(s) && s_axis_room[s] !== 1'b0)
        fail($sformatf("stream %0d: room flag high after the input stalled with the sink held", s));
    end
    $display("sink held: input stopped after %0d beats at %0.1f ns", accepted_beats, $realtime);
  endtask

  task automatic final_checks();
    wait_jobs();
    wait_core(IDLE_RISE + 40);
    if (sb_idle !== 1'b1)
      fail("sb_idle low at the end of the run");
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high at the end of the run");
    for (int s = 0; s < STREAMS; s++) begin
      if (done_count[s] != job_limit[s])
        fail($sformatf("stream %0d: %0d done pulses, expected %0d", s, done_count[s], job_limit[s]));
    end
  endtask

  function automatic real window_rate();
    longint cycles;
    cycles = window_last_core - window_first_core;
    if (!window_open || cycles <= 0) begin
      fail("no active window for the throughput figure");
      return 0.0;
    end
    $display("%0d bytes in %0d core cycles", out_bytes, cycles);
    return real'(out_bytes) / real'(cycles);
  endfunction

  function automatic void open_window();
    window_open       = 1'b0;
    window_first_core = 0;
    window_last_core  = 0;
    out_bytes         = 0;
  endfunction

  function automatic void check_rate(real rate, real floor, string what);
    if (rate < floor)
      fail($sformatf("%s decodes %0.3f bytes per core cycle, below %0.2f", what, rate, floor));
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Assert reset kind at phase ns after a fabric edge. With transfer set, the
  // edge is one after which the source presents a beat with TREADY high, and
  // the sink takes an m_axis beat as well where one can be found. Every
  // assert and release time is moved off the clock edges by a few ps.
  task automatic pulse_reset(int kind, real phase, bit transfer, bit hold_enable, bit final_reset);
    real edge_time;
    real times   [4];
    bit  is_core [4];
    bit  level   [4];
    real start;
    real stagger;
    bit  clean;
    int  tries;
    int  events;

    sink_force = 1'b1;
    tries = 0;
    forever begin
      @(posedge fab_clk);
      edge_time = $realtime;
      #(0.001);
      if (!transfer)
        break;
      if (src_valid && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1 && drive_ready) begin
        both_transfers++;
        break;
      end
      if (src_valid && s_axis_tready === 1'b1 && tries > 300)
        break;
      tries++;
      if (tries > 20000) begin
        fail("no transfer found for a reset");
        break;
      end
    end

    stagger = 2.0 + 0.37 * real'(reset_count % 7);
    start = edge_time + phase;
    events = (kind == RESET_CORE || kind == RESET_FAB) ? 2 : 4;
    for (int attempt = 0; attempt < 40; attempt++) begin
      case (kind)
        RESET_CORE: begin
          times   = '{start, start + RESET_LENGTH, 0.0, 0.0};
          is_core = '{1, 1, 0, 0};
          level   = '{0, 1, 0, 0};
        end
        RESET_FAB: begin
          times   = '{start, start + RESET_LENGTH, 0.0, 0.0};
          is_core = '{0, 0, 0, 0};
          level   = '{0, 1, 0, 0};
        end
        RESET_BOTH: begin
          times   = '{start, start, start + RESET_LENGTH, start + RESET_LENGTH};
          is_core = '{1, 0, 1, 0};
          level   = '{0, 0, 1, 1};
        end
        RESET_CORE_FIRST: begin
          times   = '{start, start + stagger, start + RESET_LENGTH, start + stagger + RESET_LENGTH};
          is_core = '{1, 0, 1, 0};
          level   = '{0, 0, 1, 1};
        end
        default: begin
          times   = '{start, start + stagger, start + RESET_LENGTH, start + stagger + RESET_LENGTH};
          is_core = '{0, 1, 0, 1};
          level   = '{0, 0, 1, 1};
        end
      endcase
      clean = 1'b1;
      for (int i = 0; i < events; i++) begin
        if (near_edge(times[i], last_core_edge, core_period) ||
            near_edge(times[i], edge_time, FAB_PERIOD))
          clean = 1'b0;
      end
      if (clean)
        break;
      start += 0.013;
    end

    for (int i = 0; i < events; i++) begin
      if (times[i] > $realtime)
        #(times[i] - $realtime);
      if (i == 0) begin
        reset_count++;
        restart_pending  = 1'b1;
        post_reset_quiet = 1'b1;
        input_armed      = 1'b0;
        if (!hold_enable)
          sb_enable = 1'b0;
      end
      if (is_core[i])
        core_rst_n = level[i];
      else
        fab_rst_n = level[i];
      if (i == 0 && final_reset) begin
        for (int s = 0; s < STREAMS; s++)
          job_limit[s] = (done_count[s] + 2 < job_count[s]) ? done_count[s] + 2 : job_count[s];
      end
    end
  endtask

  // Recovery: sb_enable low, open packets restarted by the source at the
  // first edge after the reset, sb_enable raised. With hold_enable the
  // controller left sb_enable high through the reset, and input must stay
  // shut until it has gone low and high again.
  task automatic recover(bit hold_enable);
    if (hold_enable)
      wait_core(40);
    raise_enable();
    wait_fab(GATE_GRACE);
    sink_force = 1'b0;
  endtask

  task automatic reset_run(int kind);
    int  done_before [STREAMS];
    int  traffic     [4];
    int  run_kind;
    real phase;
    int  offset;

    offset  = (kind == RESET_CORE) ? 0 : (kind == RESET_FAB) ? 1 : 2;
    traffic = '{12, 25, 40, 70};
    load_case("resetload", 0);
    repeat_lists(3);
    prepend_lsb_jobs();
    index_jobs(2);
    source_policy = ROUND_ROBIN;
    sink_mode     = SINK_RANDOM;
    sink_percent  = 75;

    // Non-reset configuration on every stream, then a reset while idle
    for (int s = 0; s < STREAMS; s++)
      job_limit[s] = (job_count[s] > 0) ? 1 : 0;
    power_on_reset();
    wait_jobs();
    wait_core(60);
    if (sb_idle !== 1'b1)
      fail("sb_idle low before the idle reset");
    for (int s = 0; s < STREAMS; s++)
      job_limit[s] = job_count[s];
    pulse_reset(kind, 0.5 * FAB_PERIOD, 1'b0, 1'b0, 1'b0);
    recover(1'b0);

    // Resets in mid-traffic, swept across one fabric clock period
    for (int k = 0; k < RESET_STEPS; k++) begin
      wait_accepted(traffic[k % 4]);
      if (k % 4 == 3)
        wait_done_pulse();
      if (source_empty()) begin
        fail($sformatf("input ran out before reset %0d", k));
        break;
      end
      phase = FAB_PERIOD * (real'(k) + (real'(offset) + 0.5) / 3.0) / real'(RESET_STEPS);
      run_kind = kind;
      if (kind == RESET_BOTH && k % 4 == 1)
        run_kind = RESET_CORE_FIRST;
      if (kind == RESET_BOTH && k % 4 == 3)
        run_kind = RESET_FAB_FIRST;
      if (k == RESET_STEPS - 1) begin
        for (int s = 0; s < STREAMS; s++)
          done_before[s] = done_count[s];
      end
      pulse_reset(run_kind, phase, 1'b1, k % 4 == 2, k == RESET_STEPS - 1);
      recover(k % 4 == 2);
    end

    // A full job per stream after the last reset
    final_checks();
    for (int s = 0; s < STREAMS; s++) begin
      if (job_count[s] > done_before[s] && done_count[s] <= done_before[s])
        fail($sformatf("stream %0d: no job completed after the last reset", s));
      $display("stream %0d: %0d jobs done, last reset at job %0d", s, done_count[s], done_before[s]);
    end
    $display("%0d resets, %0d of them with transfers on both ports", reset_count, both_transfers);
  endtask

  // --------------------------------------------------------------------------
  // Stack limit and room flags
  // --------------------------------------------------------------------------

  // Wait until every stream's source stands at a hold point or has nothing
  // left, and neither port has moved for HOLD_QUIET cycles. Seven streams
  // that walk 372-byte strings in step deliver nothing for about 2,600
  // core cycles, so the window is longer than that.
  task automatic wait_at_holds();
    int  quiet;
    int  seen_in;
    int  seen_out;
    int  now_out;
    bit  waiting;
    quiet = 0;
    seen_in = accepted_beats;
    seen_out = 0;
    while (quiet < HOLD_QUIET && !finished) begin
      @(posedge fab_clk);
      last_progress = $realtime;
      now_out = 0;
      waiting = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        now_out += out_pos[s];
        if (lane_has_beat(s) && !lane_held(s))
          waiting = 1'b1;
      end
      if (waiting || src_valid || accepted_beats != seen_in || now_out != seen_out)
        quiet = 0;
      else
        quiet++;
      seen_in = accepted_beats;
      seen_out = now_out;
    end
  endtask

  // With the sink held, feed the stream one beat at a time on its room flag
  // until it stalls. The flag then fell on the last beat, so the buffer has
  // exactly 3 free places. Beats sent on regardless must fill those and the
  // input slice, and the beat after that must wait.
  task automatic probe_room(int lane);
    int quiet;
    int seen;
    int taken;

    sink_mode  = SINK_HOLD;
    probe_lane = lane;
    job_limit[lane] = job_count[lane];
    quiet = 0;
    seen  = accepted_beats;
    while (quiet < 600 && !finished) begin
      @(posedge fab_clk);
      last_progress = $realtime;
      quiet = (accepted_beats == seen) ? quiet + 1 : 0;
      seen  = accepted_beats;
    end
    if (!lane_has_beat(lane) || s_axis_room[lane] !== 1'b0)
      fail($sformatf("stream %0d: no stall for the room probe (room %b)", lane, s_axis_room[lane]));

    room_rule_kept    = 1'b0;
    probe_ignore_room = 1'b1;
    quiet = 0;
    while (quiet < PROBE_WAIT && !finished) begin
      @(posedge fab_clk);
      last_progress = $realtime;
      quiet = (s_axis_tready === 1'b1 || !src_valid) ? 0 : quiet + 1;
    end
    taken = accepted_beats - seen;
    if (taken != PROBE_BEATS)
      fail($sformatf("stream %0d: %0d beats taken after its room flag fell, expected %0d",
                     lane, taken, PROBE_BEATS));
    $display("stream %0d: room probe took %0d beats after the flag fell", lane, taken);

    // The rule holds again once the stream has drained to its flag
    sink_mode = SINK_ALWAYS;
    probe_ignore_room = 1'b0;
    while (s_axis_room[lane] !== 1'b1 && !finished) begin
      @(posedge fab_clk);
      last_progress = $realtime;
    end
    wait_fab(GATE_GRACE);
    probe_lane = -1;
    room_rule_kept = 1'b1;
  endtask

  // Every stream builds its run's long strings, then fills its stack with
  // the sink held to a few bytes short of full and ends on short KwK
  // strings. The room probe follows on each stream's second job.
  task automatic stack_fill_pass();
    next_pass("stackfill", 0, 1'b0);
    for (int s = 0; s < STREAMS; s++)
      job_limit[s] = (job_count[s] > 0) ? 1 : 0;
    source_policy = ROUND_ROBIN;
    sink_mode     = SINK_ALWAYS;
    tlast_stall   = 1'b0;
    wait_at_holds();

    // One stack fills at a time, so that the engine takes each short
    // string's read in the cycle it is asked for
    sink_mode = SINK_HOLD;
    for (int s = 0; s < STREAMS; s++) begin
      holds_open[s]++;
      repeat (FILL_LANE) begin
        @(posedge core_clk);
        last_progress = $realtime;
      end
    end
    sink_mode = SINK_ALWAYS;
    wait_jobs();
    for (int s = 0; s < STREAMS; s++)
      probe_room(s);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Other runs
  // --------------------------------------------------------------------------

  task automatic case_run(string name);
    load_case(name, 0);
    index_jobs(-1);
    power_on_reset();
  endtask

  // Reset while idle, then start the case again with its streams rotated.
  // The reload happens before the first edge after the reset, where the
  // source restarts from the new lists.
  task automatic next_pass(string name, int rotation, bit scatter);
    pulse_reset(RESET_BOTH, 0.37 * FAB_PERIOD, 1'b0, 1'b0, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      src_pos[l] = 0;
      holds_open[l] = 0;
      holds_passed[l] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      done_count[s] = 0;
      started[s]    = 0;
      tlast_count[s] = 0;
      out_pos[s]    = 0;
      in_packet[s]  = 1'b0;
    end
    clear_vectors();
    load_case(name, rotation);
    if (scatter)
      scatter_null_bytes();
    index_jobs(-1);
    recover(1'b0);
  endtask

  task automatic rotated_run(string name, int passes, int step);
    case_run(name);
    final_checks();
    for (int k = 1; k < passes; k++) begin
      next_pass(name, (k * step) % STREAMS, k % 2 == 1);
      final_checks();
    end
  endtask

  task automatic throughput_run(string name, string figure);
    int  policy_beats;
    real rate;
    case_run(name);
    sink_mode = SINK_ALWAYS;
    source_policy = ROUND_ROBIN;
    policy_beats = accepted_beats;
    while (!jobs_complete() && !finished) begin
      @(posedge fab_clk);
      if (name == "workload" && accepted_beats - policy_beats >= 512) begin
        policy_beats  = accepted_beats;
        source_policy = (source_policy + 1) % 3;
      end
    end
    final_checks();
    rate = window_rate();
    check_rate(rate, 1.0, "four or more streams");
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  // The lone case on each stream in turn. The figure is the slowest stream.
  task automatic lone_run();
    real rate;
    real slowest;
    case_run("lone");
    sink_mode = SINK_ALWAYS;
    final_checks();
    slowest = window_rate();
    for (int k = 1; k < STREAMS; k++) begin
      next_pass("lone", k, 1'b0);
      open_window();
      final_checks();
      rate = window_rate();
      if (rate < slowest)
        slowest = rate;
    end
    check_rate(slowest, 0.25, "a lone stream");
    $display("FIGURE lone_bytes_per_cycle %0.3f", slowest);
  endtask

  initial begin
    test_name   = test_arg();
    core_period = core_period_arg();
    random_state = 32'h1F2E_3D4C;
    fails       = 0;
    finished    = 1'b0;
    monitors_on = 1'b0;

    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tdest  = '0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b1;
    drive_valid   = 1'b0;
    drive_word    = '0;
    drive_ready   = 1'b1;
    sb_enable     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    core_rst_n    = 1'b1;
    fab_rst_n     = 1'b1;

    source_policy = ROUND_ROBIN;
    room_rule_kept = 1'b1;
    rule_stalls   = 0;
    gap_percent   = 0;
    src_valid     = 1'b0;
    cur_lane      = -1;
    cur_inject    = 1'b0;
    packet_closed = 1'b1;
    burst_count   = 0;
    rr_lane       = LANES - 1;
    room_q        = '0;
    sink_mode     = SINK_ALWAYS;
    sink_percent  = 100;
    sink_on_cycles  = 5;
    sink_off_cycles = 3;
    sink_phase    = 0;
    tlast_stall   = 1'b0;
    tlast_wait    = 0;
    sink_force    = 1'b0;
    probe_lane        = -1;
    probe_ignore_room = 1'b0;
    probe_last        = 0;
    for (int l = 0; l < LANES; l++) begin
      src_pos[l] = 0;
      holds_open[l] = 0;
      holds_passed[l] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      job_limit[s]       = 0;
      inject_valid[s]    = 1'b0;
      inject_config[s]   = RESET_CONFIG;
      late[s]            = 0;
      started[s]         = 0;
      in_packet[s]       = 1'b0;
      done_count[s]      = 0;
      tlast_count[s]     = 0;
      out_pos[s]         = 0;
      last_accept_fab[s] = 0;
    end
    accepted_beats    = 0;
    last_accept_time  = 0.0;
    last_progress     = 0.0;
    fab_cycle         = 0;
    core_cycle        = 0;
    last_core_edge    = 0.0;
    core_high_cycles  = 0;
    core_low_cycles   = 0;
    busy_cycles       = 0;
    quiet_cycles      = 0;
    gate_open_prev    = 1'b0;
    gate_count        = 0;
    input_armed       = 1'b0;
    restart_pending   = 1'b0;
    post_reset_quiet  = 1'b0;
    reset_count       = 0;
    both_transfers    = 0;
    prev_reset_count  = 0;
    prev_stalled      = 1'b0;
    open_window();
    clear_vectors();

    $display("run %s, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, core_period, FAB_PERIOD);

    case (test_name)
      "workload":   throughput_run("workload", "bytes_per_cycle");
      "four":       throughput_run("four", "four_stream_bytes_per_cycle");
      "lone":       lone_run();
      "longstring": throughput_run("longstring", "longstring_bytes_per_cycle");

      "idle": begin
        index_jobs(-1);
        power_on_reset();
        repeat (3000) begin
          @(posedge core_clk);
          last_progress = $realtime;
        end
        final_checks();
        if (s_axis_room !== '1 || s_axis_tready !== 1'b1)
          fail($sformatf("idle block not open: s_axis_room %b s_axis_tready %b", s_axis_room, s_axis_tready));
      end

      "repeat": begin
        // One stream alone, then every stream
        case_run("repeat");
        source_policy = BURST;
        for (int s = 1; s < STREAMS; s++)
          job_limit[s] = 0;
        job_limit[0] = (job_count[0] > 0) ? 1 : 0;
        wait_jobs();
        for (int s = 0; s < STREAMS; s++)
          job_limit[s] = job_count[s];
        sink_mode    = SINK_RANDOM;
        sink_percent = 90;
        final_checks();
      end

      "errors": begin
        case_run("errors");
        source_policy = PACKET;
        gap_percent   = 5;
        sink_mode     = SINK_RANDOM;
        sink_percent  = 80;

        // Input disabled in mid-traffic, without a reset
        wait_accepted(in_words / 3);
        drive_enable(1'b0);
        wait_core(150);
        drive_enable(1'b1);
        final_checks();

        // Every stream takes each vector stream's part in turn
        for (int k = 1; k < STREAMS; k++) begin
          next_pass("errors", k, k % 2 == 1);
          final_checks();
        end
      end

      "config": begin
        source_policy = ROUND_ROBIN;
        gap_percent   = 10;
        sink_mode     = SINK_BURSTS;
        tlast_stall   = 1'b1;
        rotated_run("config", STREAMS, 1);

        // A source that ignores the room flags may stall the input, but
        // every beat must still be decoded
        room_rule_kept = 1'b0;
        gap_percent    = 0;
        sink_mode      = SINK_RANDOM;
        sink_percent   = 60;
        next_pass("config", 3, 1'b1);
        final_checks();
        $display("room rule broken: s_axis stalled in %0d cycles", rule_stalls);
      end

      "backpressure": begin
        sink_mode = SINK_HOLD;
        load_case("backpressure", 0);
        repeat_small_streams(6000);
        index_jobs(-1);
        power_on_reset();
        source_policy = BURST;
        stall_until_full(600);
        sink_mode    = SINK_RANDOM;
        sink_percent = 70;
        tlast_stall  = 1'b1;
        wait_accepted(in_words / 2);
        stall_until_full(600);
        sink_mode = SINK_ALWAYS;
        final_checks();
        stack_fill_pass();
      end

      "reset_core": reset_run(RESET_CORE);
      "reset_fab":  reset_run(RESET_FAB);
      "reset_both": reset_run(RESET_BOTH);

      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
