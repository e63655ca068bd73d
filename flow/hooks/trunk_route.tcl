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

# Keep the top trunk layer off a band along the die's edges. In run 10 the
# ring_clk trunk rose to met5 over its west-edge pin, and the via's met5 pad
# stood 0.22 um past the edge, outside the abstract.
set top [$tech findRoutingLayer [lindex $levels end]]
set band [expr {round(3.5 * [$block getDbUnitsPerMicron])}]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 1} {$index < [$points size]} {incr index} {
  set from [$points get [expr {$index - 1}]]
  set to [$points get $index]
  odb::dbObstruction_create $block $top \
    [expr {min([$from getX], [$to getX]) - $band}] [expr {min([$from getY], [$to getY]) - $band}] \
    [expr {max([$from getX], [$to getX]) + $band}] [expr {max([$from getY], [$to getY]) + $band}]
}

# Keep the trunks clear of the macros' signal pins on the lowest trunk layer.
# The other nets' pins are off this pass, and in run r21 a trunk's via pad
# stood 0.25 um from an SRAM data pin, which no route to that pin could clear.
set bottom [$tech findRoutingLayer [lindex $levels 0]]
set clear [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set guarded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    odb::dbObstruction_create $block $bottom [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]
    incr guarded
  }
}
puts "trunk_route: $guarded macro pins kept clear on [$bottom getName]"

# route the trunks
set_routing_layers -signal $trunk_layers
set arguments [list -output_drc $::env(TRUNK_DRC) -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

# Repair the trunks' antennas here, since the main pass's repair never sees
# them (run 9 left six trunk nets over the met4 side-area ratio). The diodes
# are listed for the main session, which places the same cells.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
if {[check_antennas]} {
  # Keep the diodes 1.0 um clear of the met4 straps, as the trunk pins are:
  # in a first trial two diodes beside a strap broke met4 spacing.
  set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set bottom [$tech findRoutingLayer [lindex $levels 0]]
  foreach supply {VPWR VGND} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne [$bottom getName]} continue
        odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [$box yMin] \
          [expr {[$box xMax] + $clearance}] [$box yMax]
      }
    }
  }
  repair_antennas -iterations 3 -ratio_margin 30 -diode_only
  detailed_route {*}$arguments
  if {[check_antennas]} {
    error "trunk_route: antenna violations remain on the trunks"
  }
}

# list the new cells with their trunk pins
set handle [open $::env(TRUNK_DIODES) w]
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
}
close $handle
write_db $::env(TRUNK_ODB_OUT)
write_def $::env(TRUNK_DEF)
