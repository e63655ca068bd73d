# Clock trunk routing

# Run by detail_route.tcl in a session of its own. The detailed router has
# one layer range for every net, and it leaves a trunk's guides for the lower
# layers wherever that is shorter. So the trunks are routed alone here, with
# the range set to the trunk layers: the router then reaches their pins only
# by via stacks. The router keeps its view of the netlist from one run to
# the next in a session, which is why this pass has a session of its own.
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule clock_trunk]
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] ne "NULL"
      && [[$rule getLayerRule $layer] getWidth] > [$layer getWidth]} {
    lappend levels [$layer getRoutingLevel]
  }
}
set levels [lsort -integer $levels]
set trunk_layers [[$tech findRoutingLayer [lindex $levels 0]] getName]-[[$tech findRoutingLayer \
  [lindex $levels end]] getName]

# take every other net off the pass
set held 0
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunks
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  $net clearGuides
  incr held
}
puts "trunk_route: $trunks trunk nets on $trunk_layers, $held nets held"

# route the trunks
set_routing_layers -signal $trunk_layers
set arguments [list -output_drc $::env(TRUNK_DRC) -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
write_db $::env(TRUNK_ODB_OUT)
write_def $::env(TRUNK_DEF)
