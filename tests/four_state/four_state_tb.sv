// ============================================================================
// four_state_tb.sv  Control outputs after reset from an unknown start
// ============================================================================

module four_state_tb #(
  parameter int STREAMS     = 7,
  parameter int SCAN_CHAINS = 32
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD  = 1.176;
  localparam real FAB_PERIOD   = 1.876;
  localparam real FAB_OFFSET   = 0.411;
  localparam real DRIVE_DELAY  = 0.100;

  // Both resets are asserted together for the minimum length, before the
  // first edge of either clock and released between edges. The RTL's own
  // assertions see unknown operands on any edge before reset.
  localparam real RESET_AT     = 0.100;
  localparam real RESET_LENGTH = 8.0;

  localparam int  SETTLE       = 10;
  localparam int  IDLE_BEFORE  = 40;
  localparam int  IDLE_AFTER   = 60;
  localparam int  ENABLE_WAIT  = 14;
  localparam int  OPEN_LIMIT   = 200;
  localparam int  OUTPUT_LIMIT = 2000;
  localparam real LIMIT_NS     = 20000.0;

  // One job in the reset configuration: Clear, 'A', 'B', EOI at 9 bits
  localparam logic [63:0] JOB_DATA  = 64'h0000_0010_5048_1080;
  localparam logic [7:0]  JOB_KEEP  = 8'h1F;
  localparam logic [15:0] JOB_BYTES = 16'h4241;
  localparam logic [7:0]  JOB_OUT_KEEP = 8'h03;

  // Control outputs
  localparam int S_TREADY = 0;
  localparam int S_ROOM   = 1;
  localparam int M_TVALID = 2;
  localparam int M_TLAST  = 3;
  localparam int M_TKEEP  = 4;
  localparam int M_TDEST  = 5;
  localparam int SB_IDLE  = 6;
  localparam int SB_DONE  = 7;
  localparam int SB_ERROR = 8;
  localparam int SCAN_OUT = 9;
  localparam int OUTPUTS  = 10;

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
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_OFFSET);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  string  output_name   [OUTPUTS];
  int     edges_seen    [OUTPUTS];
  int     edges_unknown [OUTPUTS];
  real    first_unknown [OUTPUTS];
  real    last_unknown  [OUTPUTS];
  string  first_value   [OUTPUTS];
  logic [63:0] unknown_bits [OUTPUTS];

  bit     released;
  int     core_after;
  int     fab_after;
  int     job_fails;
  int     done_pulses   [STREAMS];
  int     error_pulses  [STREAMS];
  bit     beat_seen;

  function automatic void sample(int index, logic [63:0] value, int width);
    bit unknown;
    edges_seen[index]++;
    unknown = 1'b0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown_bits[index][i] = 1'b1;
        unknown = 1'b1;
      end
    end
    if (!unknown)
      return;
    if (edges_unknown[index] == 0) begin
      first_unknown[index] = $realtime;
      first_value[index]   = $sformatf("%h", value);
    end
    edges_unknown[index]++;
    last_unknown[index] = $realtime;
  endfunction

  function automatic void job_fail(string message);
    job_fails++;
    $display("JOB FAIL %s (t=%0.3f ns)", message, $realtime);
  endfunction

  // Outputs are taken as they stood just before each rising edge, so that
  // the zero-delay netlist's evaluation order within the edge plays no part.
  clocking fab_sample @(posedge fab_clk);
    input s_axis_tready, s_axis_room, m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tlast,
          m_axis_tkeep, m_axis_tdest, scan_out;
  endclocking

  clocking core_sample @(posedge core_clk);
    input sb_idle, sb_done, sb_error, scan_out;
  endclocking

  // Fabric-side outputs and scan_out
  always @(fab_sample) begin
    if (released && fab_after < SETTLE)
      fab_after++;
    if (released && fab_after >= SETTLE) begin
      sample(S_TREADY, 64'(fab_sample.s_axis_tready), 1);
      sample(S_ROOM,   64'(fab_sample.s_axis_room),   STREAMS);
      sample(M_TVALID, 64'(fab_sample.m_axis_tvalid), 1);
      sample(M_TLAST,  64'(fab_sample.m_axis_tlast),  1);
      sample(M_TKEEP,  64'(fab_sample.m_axis_tkeep),  8);
      sample(M_TDEST,  64'(fab_sample.m_axis_tdest),  3);
      sample(SCAN_OUT, 64'(fab_sample.scan_out),      SCAN_CHAINS);
    end
  end

  // Core-side outputs and scan_out
  always @(core_sample) begin
    if (released && core_after < SETTLE)
      core_after++;
    if (released && core_after >= SETTLE) begin
      sample(SB_IDLE,  64'(core_sample.sb_idle),  1);
      sample(SB_DONE,  64'(core_sample.sb_done),  STREAMS);
      sample(SB_ERROR, 64'(core_sample.sb_error), STREAMS);
      sample(SCAN_OUT, 64'(core_sample.scan_out), SCAN_CHAINS);
      for (int s = 0; s < STREAMS; s++) begin
        if (core_sample.sb_done[s] === 1'b1)
          done_pulses[s]++;
        if (core_sample.sb_done[s] === 1'b1 && core_sample.sb_error[s] === 1'b1)
          error_pulses[s]++;
      end
    end
  end

  // Output beats
  always @(fab_sample) begin
    if (released && fab_sample.m_axis_tvalid === 1'b1 && fab_sample.m_axis_tready === 1'b1) begin
      if (beat_seen)
        job_fail("a second output beat");
      else if (fab_sample.m_axis_tdata[15:0] !== JOB_BYTES || fab_sample.m_axis_tkeep !== JOB_OUT_KEEP ||
               fab_sample.m_axis_tlast !== 1'b1 || fab_sample.m_axis_tdest !== 3'd0)
        job_fail($sformatf("output beat dest %0d keep %h last %b data %h, expected dest 0 keep %h last 1 data ....%h",
                           fab_sample.m_axis_tdest, fab_sample.m_axis_tkeep, fab_sample.m_axis_tlast,
                           fab_sample.m_axis_tdata, JOB_OUT_KEEP, JOB_BYTES));
      beat_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic report();
    bit clean;
    clean = (job_fails == 0);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (edges_seen[i] == 0) begin
        clean = 1'b0;
        $display("OUTPUT %s no edge sampled", output_name[i]);
      end else if (edges_unknown[i] == 0) begin
        $display("OUTPUT %s known at all %0d edges", output_name[i], edges_seen[i]);
      end else begin
        clean = 1'b0;
        $display("OUTPUT %s unknown at %0d of %0d edges, first %0.3f ns (%s), last %0.3f ns, bits %h",
                 output_name[i], edges_unknown[i], edges_seen[i], first_unknown[i],
                 first_value[i], last_unknown[i], unknown_bits[i]);
      end
    end
    if (clean) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $error("four-state check failed");
    end
    $finish;
  endtask

  initial begin
    #(LIMIT_NS);
    job_fail("run time limit reached");
    report();
  end

  initial begin
    int tries;

    output_name = '{"s_axis_tready", "s_axis_room", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                    "m_axis_tdest", "sb_idle", "sb_done", "sb_error", "scan_out"};
    for (int i = 0; i < OUTPUTS; i++) begin
      edges_seen[i]    = 0;
      edges_unknown[i] = 0;
      unknown_bits[i]  = '0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      done_pulses[s]  = 0;
      error_pulses[s] = 0;
    end
    released   = 1'b0;
    core_after = 0;
    fab_after  = 0;
    job_fails  = 0;
    beat_seen  = 1'b0;

    core_rst_n    = 1'b1;
    fab_rst_n     = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tdest  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    sb_enable     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    // Reset
    #(RESET_AT);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    released   = 1'b1;
    $display("resets low from %0.3f to %0.3f ns, checks from %0d edges after release",
             RESET_AT, $realtime, SETTLE);

    // Idle, then input enabled
    wait_core(IDLE_BEFORE);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    sb_enable = 1'b0;
    wait_core(ENABLE_WAIT);
    #(DRIVE_DELAY);
    sb_enable = 1'b1;

    // One job on stream 0
    tries = 0;
    do begin
      @(posedge fab_clk);
      tries++;
    end while (!(s_axis_tready === 1'b1 && s_axis_room[0] === 1'b1) && tries < OPEN_LIMIT);
    if (tries >= OPEN_LIMIT)
      job_fail("input not open after sb_enable rose");
    #(DRIVE_DELAY);
    s_axis_tdata  = JOB_DATA;
    s_axis_tkeep  = JOB_KEEP;
    s_axis_tlast  = 1'b1;
    s_axis_tdest  = 3'd0;
    s_axis_tvalid = 1'b1;
    tries = 0;
    do begin
      @(posedge fab_clk);
      tries++;
    end while (s_axis_tready !== 1'b1 && tries < OPEN_LIMIT);
    if (tries >= OPEN_LIMIT)
      job_fail("input beat not taken");
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tkeep  = '0;
    s_axis_tdata  = '0;

    // Output and done pulse, then idle
    tries = 0;
    while (done_pulses[0] == 0 && tries < OUTPUT_LIMIT) begin
      @(posedge fab_clk);
      tries++;
    end
    if (!beat_seen)
      job_fail("no output beat");
    if (done_pulses[0] == 0)
      job_fail("no sb_done pulse on stream 0");
    wait_core(IDLE_AFTER);
    for (int s = 0; s < STREAMS; s++) begin
      if (done_pulses[s] != (s == 0 ? 1 : 0) || error_pulses[s] != 0)
        job_fail($sformatf("stream %0d: %0d done pulses, %0d with sb_error", s, done_pulses[s], error_pulses[s]));
    end
    if (sb_idle !== 1'b1)
      job_fail($sformatf("sb_idle %b at the end", sb_idle));
    report();
  end

endmodule
