# =============================================================================
# kiviuq_lzwd.sdc  Timing constraints, functional and shift modes
# =============================================================================

# Times in ps, capacitance in fF, as in the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Sign-off names the mode. The flow names none and runs the functional clocks
# with scan_en and scan_mode left free, so placement and repair also see the
# shift paths and their hold.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "kiviuq_lzwd.sdc: unknown mode $mode"
}

# Synthesis alone sets SYNTH_GUARD_PS. It tightens every setup check by the
# synthesis guard band of the stage-margin table, and never in sign-off.
set guard_ps 0
if {$mode eq "flow" && [info exists ::env(SYNTH_GUARD_PS)]} {
    set guard_ps $::env(SYNTH_GUARD_PS)
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The core clock's functional period is the speed grade's: each sign-off
# configuration's modes and each grade's settings give CORE_PERIOD_PS.
if {[info exists ::CORE_PERIOD_PS]} {
    set grade_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set grade_period $::env(CORE_PERIOD_PS)
} else {
    error "kiviuq_lzwd.sdc: CORE_PERIOD_PS is not set"
}
if {$grade_period ni {1176 1000}} {
    error "kiviuq_lzwd.sdc: CORE_PERIOD_PS $grade_period is not a grade's period"
}

if {$mode eq "shift"} {
    set core_period 10000
    set fab_period  10000
} else {
    set core_period $grade_period
    set fab_period  1876
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup [expr {35 + $guard_ps}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {55 + $guard_ps}] [get_clocks fab_clk]
set_clock_uncertainty -hold  8                        [get_clocks {core_clk fab_clk}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both macros have a typical view only, so they carry 10% each way.
foreach macro {fakeram7_2048x39 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The hand-off timing models are written without the drivers, which would
# otherwise be counted into every arc of the model.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Functional mode holds scan off: the scan muxes pass functional data, the
# clock gates follow their enables and the reset synchronizers are in use.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Shift mode holds scan on: every chain shifts, the clock gates are open and
# the reset ports reach the logic straight through the synchronizer bypass.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before.
source /opt/signoff/sdc.tcl

proc port_budget {direction clock delay ports {add {}}} {
    set outside [at_mean_arrival $clock]
    set_${direction}_delay {*}$outside {*}$add -max $delay $ports
    set_${direction}_delay {*}$outside -add_delay -min 0 $ports
}

# Ports without a budget of their own get 40% of their clock's period.
set core_share_ps [expr {ceil(0.4 * $core_period)}]
set fab_share_ps  [expr {ceil(0.4 * $fab_period)}]
if {$mode eq "shift"} {
    set input_stream_ps  $fab_share_ps
    set output_stream_ps $fab_share_ps
    set sideband_ps      $core_share_ps
} else {
    set input_stream_ps  900
    set output_stream_ps 750
    set sideband_ps      470
}

# Input stream
port_budget input  fab_clk  $input_stream_ps  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser s_axis_tvalid}]
port_budget output fab_clk  $input_stream_ps  [get_ports {s_axis_tready s_axis_room[*]}]

# Output stream
port_budget input  fab_clk  $output_stream_ps [get_ports m_axis_tready]
port_budget output fab_clk  $output_stream_ps [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*] m_axis_tvalid}]

# Sideband
port_budget input  core_clk $core_share_ps    [get_ports sb_enable]
port_budget output core_clk $sideband_ps      [get_ports {sb_idle sb_done[*] sb_error[*]}]

# Test ports
# scan_en reaches both domains, so it carries a delay on each clock. Chains 0
# to 20 hold core_clk registers and chains 21 and up fab_clk registers, as
# the scan stitching splits them.
port_budget input  core_clk $core_share_ps    [get_ports scan_en]
port_budget input  fab_clk  $fab_share_ps     [get_ports scan_en] -add_delay

set core_scan_chains 21
set chains [llength [get_ports scan_in[*]]]
set core_scan_in  {}
set core_scan_out {}
set fab_scan_in   {}
set fab_scan_out  {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set side [expr {$chain < $core_scan_chains ? "core" : "fab"}]
    lappend ${side}_scan_in  scan_in\[$chain\]
    lappend ${side}_scan_out scan_out\[$chain\]
}
port_budget input  core_clk $core_share_ps    [get_ports $core_scan_in]
port_budget output core_clk $core_share_ps    [get_ports $core_scan_out]
port_budget input  fab_clk  $fab_share_ps     [get_ports $fab_scan_in]
port_budget output fab_clk  $fab_share_ps     [get_ports $fab_scan_out]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# core_rst_n and fab_rst_n are asynchronous. They must reach the reset
# synchronizers, and in scan mode every register through the bypass, within
# one core_clk period. Their release is taken up by the synchronizers, so
# removal and hold are not checked.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan_mode is static in every test and held by case analysis in both
# sign-off modes. In the flow it is left free and bounded like the resets,
# because it selects the same reset nets. Its paths through the scan output
# gates keep 1,176 ps in both grades: those outputs follow it only while a
# test is being set up, and at 1,000 ps the bound would leave them 249 ps
# against the scan outputs' 751 ps budget.
if {$mode eq "flow"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_mode]
    set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_mode] -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_mode]
}

# scan_en is held by case analysis in both sign-off modes too. The flow
# leaves it free so that the clock gates and scan muxes are timed on both
# arms, but the tester moves it only between shift and capture, on the shift
# clock. Its own paths therefore carry the shift period here, and its hold
# into the scan muxes is the tester's timing, not the layout's.
if {$mode eq "flow"} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them is a Gray pointer or
# a flag into a two-flop synchronizer, or FIFO storage that is read only
# after its pointer has been synchronized. The bound of one core_clk period
# keeps the skew across pointer bits below one cycle of either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# s_axis_tready, s_axis_room and m_axis_tvalid are ANDed after their fab_clk
# registers with both domains' resets, which assert asynchronously to
# fab_clk. The fabric samples these ports on fab_clk, so the assertion must
# reach them within one fab_clk period, less the port budget, from either
# reset port or the core domain's reset register. The release comes while
# those registers are still low after reset, so it has no hold check.
set handshake_ports [get_ports {s_axis_tready s_axis_room[*] m_axis_tvalid}]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks core_clk] -to $handshake_ports
set_false_path -hold -from [get_clocks core_clk] -to $handshake_ports
set_max_delay $fab_period -ignore_clock_latency -from $reset_ports -to $handshake_ports

# In the flow, scan_mode reaches the same gates through the reset bypass and
# gets the reset ports' bound to these ports.
if {$mode eq "flow"} {
    set_max_delay $fab_period -ignore_clock_latency -from [get_ports scan_mode] -to $handshake_ports
}
