# Guides on the trunk layers

# rewrite a net's guides with each layer mapped by a command prefix
proc map_guide_layers {net mapping} {
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend entries [list [{*}$mapping [$guide getLayer]] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  foreach entry $entries {
    lassign $entry layer via_layer x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# Move any signal guide above the signal layers to the highest signal layer
# of the same direction; met5 is no signal layer. Incremental routes after
# repair took met5 for a few signal nets while it was open to the clocks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$block getMaxRoutingLayer]
set move_down [list apply {{layer} {
  if {[$layer getRoutingLevel] <= [[ord::get_db_block] getMaxRoutingLayer]} {
    return $layer
  }
  set tech [ord::get_db_tech]
  set level [[ord::get_db_block] getMaxRoutingLayer]
  while {[[$tech findRoutingLayer $level] getDirection] ne [$layer getDirection]} {
    incr level -1
  }
  return [$tech findRoutingLayer $level]
}}]
set moved {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top} {
      map_guide_layers $net $move_down
      lappend moved [$net getName]
      break
    }
  }
}
puts "global_route: guides of [llength $moved] signal nets moved down to the signal layers: $moved"

# Lift the trunks' guides above the pin layer to the trunk layer of the same
# direction (the layers that the rule widens, met4 upright and met5 across),
# for the trunk pass of detailed routing, which routes only on those.
set lifted 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set trunk_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] ne "NULL"
      && [[$rule getLayerRule $layer] getWidth] > [$layer getWidth]} {
      dict set trunk_layers [$layer getDirection] $layer
    }
  }
  map_guide_layers $net [list apply {{trunk_layers layer} {
    if {[$layer getRoutingLevel] <= 1} {
      return $layer
    }
    return [dict get $trunk_layers [$layer getDirection]]
  }} $trunk_layers]
  incr lifted
}
puts "global_route: guides of $lifted trunk nets lifted to the trunk layers"
