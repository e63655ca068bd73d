# Antenna repair after global routing

# Keep the diodes 1.0 um clear of the met4 straps, as the trunk pins are. In
# a trial of run 11 a diode put on a trunk net beside a strap left the trunk
# pass a met4 spacing fault that it could not route round.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "global_route: no clock_trunk rule"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] ne "NULL"
    && [[$rule getLayerRule $layer] getWidth] > [$layer getWidth]} {
    set strap_layer [$layer getName]
    break
  }
}
set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set blockages {}
foreach supply {VPWR VGND} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [$box yMin] \
        [expr {[$box xMax] + $clearance}] [$box yMax]]
    }
  }
}

# Repair with diodes only. A jumper lifts a met4 run to met5, which the
# global router now offers for the clock trunks, and met5 is no signal layer.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "global_route: antenna diodes kept clear of [llength $blockages] $strap_layer strap pieces"
check_placement -verbose

source [file dirname [info script]]/signal_guides.tcl
