# Antenna repair after global routing

# Repair with diodes only. A jumper lifts a met4 run to met5, which the
# global router now offers for the clock trunks, and met5 is no signal layer.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

# Repair slew and capacitance again with the diodes in place. At sign-off
# (run 5) the diodes' nets reached 1.13 ns against 1.0, and nets from SRAM
# outputs that the detailed router lengthened reached 66 fF against the
# SRAM's 27.6 fF, so the margins are wide.
global_route -start_incremental

# Buffer each input port that still meets logic directly. Scan stitching
# after the flow's port buffering joined scan_in[7] straight to a flip-flop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $margin), [$core yMax] - $margin)}]
  insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_2 \
    -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "global_route: buffer at input port [$bterm getName]"
}

estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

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
