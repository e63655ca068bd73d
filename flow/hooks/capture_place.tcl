# Capture registers beside their SRAM pins
#
# The SRAMs drive their outputs from the falling clock edge, so the register
# that takes an output has half a cycle for the wire. Global placement pulls
# that register toward the logic it feeds, and in run r13 bank 3 of the sweep
# buffer read across 530 um of repeaters (setup +0.40 ns at the slow corner).
# A register that is the one load of a macro output goes beside the output's
# pin, so that the long wire lies on its full-cycle side. Detailed placement
# legalizes it there.

proc capture_edge_target {box pin gap width height} {
  lassign $pin px py
  set distances [dict create \
    left [expr {$px - [$box xMin]}] right [expr {[$box xMax] - $px}] \
    bottom [expr {$py - [$box yMin]}] top [expr {[$box yMax] - $py}]]
  set edge left
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $name
    }
  }
  switch $edge {
    left   { return [list [expr {[$box xMin] - $gap - $width}] [expr {$py - $height / 2}]] }
    right  { return [list [expr {[$box xMax] + $gap}] [expr {$py - $height / 2}]] }
    bottom { return [list [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $height}]] }
    top    { return [list [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}]] }
  }
}

proc capture_place {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  # clear of the macro halo (MACRO_PLACE_HALO, 10 um) by 2 um
  set gap [expr {12 * $dbu}]
  set moved 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set pin [$iterm getBBox]
      set center [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      set master [$inst getMaster]
      lassign [capture_edge_target $box $center $gap [$master getWidth] [$master getHeight]] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved == 0} {
    error "capture_place: no register found that captures a macro output"
  }
  puts "capture_place: $moved capture registers moved beside their macro pins"
}

capture_place
