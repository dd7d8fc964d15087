# ============================================================================
# rc_plain_rule.tcl  Routed database with a spacing rule made plain
# ============================================================================

foreach name {RT_DB RT_RULE RT_OUT_DB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc_plain_rule.tcl: $name is not set"
  }
}
if { ![file readable $::env(RT_DB)] } {
  error "rc_plain_rule.tcl: cannot read $::env(RT_DB)"
}

read_db $::env(RT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The nets keep a rule, with the layers' own widths and spacings, so that
# the routes and guides stay as they are and only the estimate's price of
# the spacing goes.
set plain [odb::dbTechNonDefaultRule_create $block rc_plain]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    set layer_rule [odb::dbTechLayerRule_create $plain $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

set count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq $::env(RT_RULE) } {
    $net setNonDefaultRule $plain
    incr count
  }
}
if { $count == 0 } {
  error "rc_plain_rule.tcl: no net carries $::env(RT_RULE)"
}

write_db $::env(RT_OUT_DB)
puts "rc_plain_rule.tcl: $count nets of $::env(RT_RULE) made plain in $::env(RT_OUT_DB)"
