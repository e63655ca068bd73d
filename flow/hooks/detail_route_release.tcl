# Clock trunks back after detailed routing

# remove the obstructions and reconnect the pins
global trunk_hold
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach obstruction [dict get $trunk_hold obstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach {iterm net} [dict get $trunk_hold pins] {
  $iterm connect $net
}

# Give each trunk the wire of the trunk pass, read from its DEF as the DEF
# reader would: a path takes the net's wide rule on its layer unless it is
# tapered, and "*" repeats a coordinate.
set handle [open [dict get $trunk_hold def]]
set text [read $handle]
close $handle
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set encoder [odb::new_dbWireEncoder]
set released 0
foreach statement [split $nets ";"] {
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
  if {[lindex $tokens 0] ne "-"} continue
  set net [$block findNet [lindex $tokens 1]]
  if {$net eq "NULL"} {
    error "detail_route: no net [lindex $tokens 1] for the trunk wire"
  }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  set index [lsearch $tokens ROUTED]
  set point {}
  while {$index >= 0 && $index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token in {ROUTED NEW}} {
      set layer [$tech findLayer [lindex $tokens $index+1]]
      incr index 2
      set width [$layer getWidth]
      if {[lindex $tokens $index] eq "TAPER"} {
        $encoder newPath $layer ROUTED
        incr index
      } elseif {[$rule getLayerRule $layer] ne "NULL"} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        set width [[$rule getLayerRule $layer] getWidth]
      } else {
        $encoder newPath $layer ROUTED
      }
    } elseif {$token eq "("} {
      set end [lsearch -start $index $tokens ")"]
      set values [lrange $tokens $index+1 $end-1]
      set x [expr {[lindex $values 0] eq "*" ? [lindex $point 0] : [lindex $values 0]}]
      set y [expr {[lindex $values 1] eq "*" ? [lindex $point 1] : [lindex $values 1]}]
      set point [list $x $y]
      # The encoder extends a path end by half its width, as the trunk pass
      # does; any other extension would be lost, so it stops the flow.
      if {[llength $values] > 2 && 2 * [lindex $values 2] != $width} {
        error "detail_route: extension [lindex $values 2] at ($x $y) on [$net getName]"
      }
      $encoder addPoint $x $y
      set index [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens $index+2 $index+5]
      incr index 7
    } elseif {$token eq "+"} {
      break
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "detail_route: cannot read '$token' in the route of [$net getName]"
      }
      incr index
    }
  }
  $encoder end
  incr released
}
puts "detail_route: $released trunk nets released"
