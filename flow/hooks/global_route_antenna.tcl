# Antenna repair after global routing

set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}

# Repair with diodes only. A jumper lifts a met4 run to met5, which the
# global router now offers for the clock trunks, and met5 is no signal layer.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only

# Take the new diodes off the clock trunks. The trunk pass routes the trunks
# on met4 and met5 and repairs their antennas itself, with its diodes kept
# clear of the met4 straps; a diode put down here may stand beside a strap.
# In run r15 one did (ANTENNA_1729 on clknet_4_2_0_core_clk_regs), and the
# trunk's wire to it lay 0.51 um from a VPWR strap, under the trunk rule's
# 0.6 um. The diodes that the clock-tree stage puts beside each trunk sink
# are older than this repair and stay.
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      puts "global_route_antenna: [$inst getName] removed from trunk [$net getName]"
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "global_route_antenna: $removed diodes removed from the clock trunks"
check_placement -verbose

source [file dirname [info script]]/signal_guides.tcl
