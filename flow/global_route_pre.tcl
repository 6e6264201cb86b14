# CLOCK SPINE LAYERS
# The spine's nets carry its own non-default rule and keep to the spine's layers.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "$::env(CLOCK_SPINE_PREFIX)_rule" } {
    set_net_routing -layers $::env(CLOCK_SPINE_LAYERS) [$net getName]
  }
}
