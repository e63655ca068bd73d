# Signal guides on the trunk layers

# The incremental routes after repair take met5, which the global router
# offers for the clock trunks, for a few signal nets. Move each such guide to
# the highest signal layer of the same direction; met5 is no signal layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$block getMaxRoutingLayer]
set moved {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
  set guides [$net getGuides]
  set high 0
  foreach guide $guides {
    if {[[$guide getLayer] getRoutingLevel] > $top} {
      set high 1
    }
  }
  if {!$high} continue
  set entries {}
  foreach guide $guides {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] > $top} {
      set level $top
      while {[[$tech findRoutingLayer $level] getDirection] ne [$layer getDirection]} {
        incr level -1
      }
      set layer [$tech findRoutingLayer $level]
    }
    set box [$guide getBox]
    lappend entries [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  foreach entry $entries {
    lassign $entry layer via_layer x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  lappend moved [$net getName]
}
puts "global_route: guides of [llength $moved] signal nets moved down to the signal layers: $moved"
