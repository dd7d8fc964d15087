# ============================================================================
# clock_guard_probe.tcl  Flow's clock-cell guard on a faulty copy
# ============================================================================

# The guard must pass the database as it is, then stop on one buffer or
# clock gate of the clock nets swapped to its SLVT twin.
read_db $::env(GUARD_DB)
source $::env(GUARD_SCRIPT)

if { [catch { check_clock_cells "probe, as built" } message] } {
  puts "GUARD PROBE FAIL: the guard stopped on the database as built: $message"
  exit 1
}

set victim ""
foreach inst [clock_network_insts] {
  set from [[$inst getMaster] getName]
  if { [regexp {^(BUF|ICG).*_ASAP7_75t_[LR]$} $from] } {
    set victim $inst
    break
  }
}
if { $victim eq "" } {
  puts "GUARD PROBE FAIL: no buffer or clock gate on the clock nets to swap"
  exit 1
}
regsub {_[LR]$} $from _SL to
$victim swapMaster [[ord::get_db] findMaster $to]

if { [catch { check_clock_cells "probe, one buffer swapped" } message] } {
  puts "GUARD PROBE PASS: [$victim getName] swapped from $from, the guard stopped: $message"
  exit 0
}
puts "GUARD PROBE FAIL: the guard passed [$victim getName] as $to"
exit 1
