# Clock trunks held as obstructions

# Reads the trunk shapes from shapes_file and keeps trunk_def, whose routes
# detail_route_release.tcl puts back. Until then each trunk has no pins, no
# wire and no guides.
global trunk_hold
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_hold [dict create obstructions {} pins {} def $trunk_def]
set handle [open $shapes_file]
while {[gets $handle line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  dict lappend trunk_hold obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $handle
set trunks 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  foreach iterm [$net getITerms] {
    dict lappend trunk_hold pins $iterm $net
    $iterm disconnect
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  incr trunks
}
puts "trunks: $trunks trunk nets held as [llength [dict get $trunk_hold obstructions]] obstructions"
