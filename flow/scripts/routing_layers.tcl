# Routing layers of the level

# Give signals and clock trunks their layers
# Clock trunks take the level's two highest layers.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set top_index [lsearch $layers $::env(MAX_ROUTING_LAYER)]
set trunk_layers "[lindex $layers [expr {$top_index - 1}]]-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $trunk_layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
puts "route: signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock trunks on $trunk_layers"
