// ============================================================================
// activity_window.sv  Activity dump of the testbench's power window
// ============================================================================

// A second top beside kiviuq_lzwd_tb. It dumps the design from the start of
// the window and prints the window's times. Every level is dumped, because
// power analysis takes activity from the cell pins, not from the nets.
module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  // Idle window starts this many core cycles after sb_enable rises, past the
  // enable synchronizer and the room flags' first rise.
  localparam int IDLE_SETTLE = 50;

  string run;
  string file;
  bit    started;
  bit    ended;

  task automatic start_dump();
    $dumpfile(file);
    $dumpvars(0, kiviuq_lzwd_tb.dut);
    started = 1'b1;
    $display("ACTIVITY start %0.3f ns", $realtime);
  endtask

  initial begin
    started = 1'b0;
    ended   = 1'b0;
    if (!$value$plusargs("test=%s", run))
      run = "workload";
    if (!$value$plusargs("activity_vcd=%s", file)) begin
      $display("ACTIVITY FAIL no +activity_vcd file given");
      $error("activity window without a file");
    end else if (run == "workload") begin

      // First accepted input beat to the last done pulse
      do
        @(posedge kiviuq_lzwd_tb.fab_clk);
      while (!(kiviuq_lzwd_tb.s_axis_tvalid === 1'b1 && kiviuq_lzwd_tb.s_axis_tready === 1'b1));
      start_dump();
      do
        @(posedge kiviuq_lzwd_tb.fab_clk);
      while (!kiviuq_lzwd_tb.jobs_complete());
      ended = 1'b1;
      $dumpflush;
      $display("ACTIVITY end %0.3f ns", $realtime);

    end else if (run == "idle") begin

      // Input enabled and settled, to the end of the run
      do
        @(posedge kiviuq_lzwd_tb.core_clk);
      while (kiviuq_lzwd_tb.sb_enable !== 1'b1);
      repeat (IDLE_SETTLE)
        @(posedge kiviuq_lzwd_tb.core_clk);
      start_dump();

    end else begin
      $display("ACTIVITY FAIL no window for run %s", run);
      $error("activity window for an unknown run");
    end
  end

  final begin
    if (started && !ended)
      $display("ACTIVITY end %0.3f ns", $realtime);
    if (!started)
      $display("ACTIVITY FAIL the window never started");
  end

endmodule
