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

# Close the gaps in the diodes' numbers. repair_antennas names a new diode
# ANTENNA_<count + 1>, so a gap makes it reuse a name; OpenROAD then creates
# no cell and crashed (signal 11 in setDiodeLoc) in the repair after detailed
# routing of run r16. The highest numbers move into the gaps.
set numbers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    dict set numbers $number $inst
  }
}
set count [dict size $numbers]
set highest [lsort -integer -decreasing [dict keys $numbers]]
set renamed 0
for {set number 1} {$number <= $count} {incr number} {
  if {[dict exists $numbers $number]} continue
  set inst [dict get $numbers [lindex $highest $renamed]]
  puts "global_route_antenna: [$inst getName] renamed ANTENNA_$number"
  if {![$inst rename ANTENNA_$number]} {
    error "global_route_antenna: [$inst getName] could not be renamed ANTENNA_$number"
  }
  incr renamed
}
check_placement -verbose

source [file dirname [info script]]/signal_guides.tcl
