# Detailed routing around the clock trunks

# Route the trunks first, alone on the trunk layers (trunk_route.tcl), then
# hold them out of the main pass: their shapes become obstructions, widened
# by the rule's extra spacing, and their pins are disconnected.
# detail_route_release.tcl puts the trunks' wires and pins back. The shapes
# come from a Python session, which alone can walk a wire.
set hooks [file dirname [info script]]
set trunk_odb $::env(RESULTS_DIR)/5_2_trunks.odb
set trunk_def $::env(RESULTS_DIR)/5_2_trunks.def
set shapes_file $::env(RESULTS_DIR)/5_2_trunks.shapes
set grt_odb $::env(RESULTS_DIR)/5_1_grt_trunk_in.odb

# Give each trunk pin a guide stack from its pin layer up to the lowest trunk
# layer. Global routing's guides were lifted to the trunk layers, and the
# trunk pass needs the guides of a net to join from layer to layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stacks 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set bottom 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] ne "NULL"
      && [[$rule getLayerRule $layer] getWidth] > [$layer getWidth]
      && ($bottom == 0 || [$layer getRoutingLevel] < $bottom)} {
      set bottom [$layer getRoutingLevel]
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 1} continue
    for {set level 2} {$level <= $bottom} {incr level} {
      odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
        [$guide getBox] 0
    }
    incr stacks
  }
}
puts "detail_route: guide stacks at $stacks trunk pins"
write_db $grt_odb
set diodes_file $::env(RESULTS_DIR)/5_2_trunks.diodes
exec env TRUNK_ODB=$grt_odb TRUNK_ODB_OUT=$trunk_odb TRUNK_DEF=$trunk_def TRUNK_DIODES=$diodes_file \
  TRUNK_DRC=$::env(REPORTS_DIR)/5_2_trunks_drc.rpt \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $hooks/trunk_route.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -exit -threads 1 -python $hooks/trunk_shapes.py $trunk_odb $trunk_def $shapes_file \
  >@ stdout 2>@ stderr

# place the trunk pass's diodes on their trunk nets
set db [ord::get_db]
set handle [open $diodes_file]
set diodes 0
while {[gets $handle line] >= 0} {
  lassign $line name master x y orient pin net_name
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm $pin] connect [$block findNet $net_name]
  incr diodes
}
close $handle
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
puts "detail_route: $diodes diodes of the trunk pass placed"

source $hooks/trunk_hold.tcl
