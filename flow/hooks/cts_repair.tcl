# Clock tree completion and timing repair

# a buffer, an inverter or a cell that passes the clock on (clock gate)
proc tree_stage {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# every net of the clock trees, walked from the ports: net -> 1 for a trunk
# (it feeds a tree stage), 0 for a leaf
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set nets {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $nets $net]} continue
      set trunk 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_stage [$iterm getInst]]} continue
        set trunk 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      dict set nets $net $trunk
    }
    set frontier $next
  }
  return $nets
}

# input net of a single-input stage
proc stage_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the net at the top of a net's tree, or NULL behind a clock gate
proc ungated_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return NULL
    }
    set net [stage_input [$driver getInst]]
  }
  return $net
}

# clock nets of the registers that an instance's outputs reach through logic
proc capture_clock_nets {inst} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen $cell]} continue
        dict set seen $cell 1
        set clock ""
        set outputs {}
        foreach iterm [$cell getITerms] {
          set pin_net [$iterm getNet]
          if {$pin_net eq "NULL"} continue
          if {[$iterm isInputSignal] && [$pin_net getSigType] eq "CLOCK"} {
            set clock $pin_net
          }
          if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
          }
        }
        if {$clock ne ""} {
          lappend found $clock
        } else {
          lappend next {*}$outputs
        }
      }
    }
    set frontier $next
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drive each clock port's run to the root of its tree from a clock buffer at
# the pin. The tree builder starts at the root buffer and leaves that run on
# the weaker driver outside the block.
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $margin), [$core yMax] - $margin)}]
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clkbuf_port_$port \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Buffer each input port that still meets logic directly. Scan stitching
# after the flow's port buffering joined scan_in[7] straight to a flip-flop.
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
  puts "cts: buffer at input port [$bterm getName]"
}

# Repeat the runs from the port buffers that are long enough to break the
# clock transition limit at the slow corner (core_clk crosses half the die).
repair_clock_nets -max_wire_length 600

# Give each SRAM clock pin a leaf buffer of its own beside the macro, fed from
# the net that feeds the leaf buffer of most of its capture registers, so
# that the macro and those registers sit at the same depth of the tree.
global sram_clocks
set index 0
foreach {inst_name owner_name pin_name net_name} $sram_clocks {
  set inst [$block findInst $inst_name]
  set root [ungated_root [$block findNet $net_name]]
  set votes {}
  foreach net [capture_clock_nets $inst] {
    if {[ungated_root $net] eq $root} {
      dict incr votes [$net getName]
    }
  }
  if {![dict size $votes]} {
    error "cts: no ungated capture register found for $inst_name/$pin_name"
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [stage_input $leaf_buffer]

  # place it 15 um out from the macro edge that holds the clock pin
  set iterm [[$block findInst $owner_name] findITerm $pin_name]
  lassign [[$inst findITerm clk0] getAvgXY] found x y
  set box [$inst getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
    [expr {[$box yMax] - $y}]]
  set reach [expr {15 * $dbu}]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $reach}] }
    1 { set x [expr {[$box xMax] + $reach}] }
    2 { set y [expr {[$box yMin] - $reach}] }
    3 { set y [expr {[$box yMax] + $reach}] }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $feed }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  $iterm connect $net
  puts "cts: $owner_name/$pin_name on clkbuf_sram_$index, fed from [$feed getName] like\
    [$leaf_buffer getName] ([dict get $votes [$leaf getName]] capture registers)"
  incr index
}
global_connect

# Move each register that the tree builder hung on a trunk net to the nearest
# leaf buffer of that net, which puts it at the depth of the other registers
# and leaves every trunk net feeding tree stages only.
set nets [clock_tree_nets]
set moved 0
set own 0
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set leaf_reach [expr {round(100 * $dbu)}]
dict for {net trunk} $nets {
  if {!$trunk} continue
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_stage $inst]} {
      lappend sinks $iterm
      continue
    }
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [get_property $cell is_buffer] \
        && [dict exists $nets [$output getNet]] && ![dict get $nets [$output getNet]]} {
        lappend buffers $inst [$output getNet]
      }
    }
  }
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set best ""
    foreach {inst leaf} $buffers {
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $leaf
      }
    }
    if {$best eq ""} {
      error "cts: [$net getName] feeds tree stages and a register, but no leaf buffer"
    }

    # Give a register far from every leaf of its trunk a leaf buffer of its
    # own. A clean run hung one on a leaf 484 um away, and that leaf net's
    # slew reached 161 ps at the typical corner, over the 150 ps limit.
    if {$best > $leaf_reach} {
      set name clkbuf_leaf_reg_$own
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set target [odb::dbNet_create $block clknet_leaf_reg_$own]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $target
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer $target
      incr own
    }
    $sink disconnect
    $sink connect $target
    incr moved
  }
}
global_connect
puts "cts: $moved registers moved from trunk nets to leaf buffers, $own leaf buffers added for them"

# Split each trunk net that drives many tree stages with a slow edge. The
# tree builder sizes its trunks with placement parasitics, and run 23
# extracted 0.556 ns at ss_100C_1v60, over the 0.5 ns clock limit, at the far
# stages of two level-4 nets on which one clkbuf_16 drove 17 and 21 stages
# over 650 to 780 um. The placement estimate at this point read 0.439 and
# 0.459 ns on them, and 0.529 and 0.500 ns at the end of this stage, once
# the strap clearance and the antenna diodes below have moved and loaded
# them; extraction then read up to 0.056 ns more. So a net with more than 12
# stages whose estimate here reaches 0.35 ns is split. Its stages are cut in
# two at the median of the longer side of their box. The driver takes the
# half nearer to it and moves to that half's centre, and a second buffer of
# its cell, fed from the same net, takes the other half from that half's
# centre, so both halves stay at the net's depth of the tree.
set split_loads 12
set split_slew 0.35
set split 0
estimate_parasitics -placement
dict for {net trunk} [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {!$trunk || $driver eq "NULL"
    || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= $split_loads} continue
  set slew 0
  foreach load $loads {
    set iterm [lindex $load 0]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew < $split_slew} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set halves [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  set centres {}
  foreach part $halves {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    lappend centres [list $cx $cy]
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set near [lmap centre $centres {
    expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
  }]
  set own [expr {[lindex $near 0] <= [lindex $near 1] ? 0 : 1}]
  set other [expr {1 - $own}]
  set master [$inst getMaster]
  set feed [stage_input $inst]
  set buffer [odb::dbInst_create $block $master clkbuf_split_$split]
  set target [odb::dbNet_create $block clknet_split_$split]
  $target setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $feed }
    if {[$pin isOutputSignal]} { $pin connect $target }
  }
  foreach load [lindex $halves $other] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $target
  }
  set offset [expr {[$master getWidth] / 2}]
  lassign [lindex $centres $own] cx cy
  $inst setLocation [expr {round($cx) - $offset}] [expr {round($cy)}]
  lassign [lindex $centres $other] cx cy
  $buffer setLocation [expr {round($cx) - $offset}] [expr {round($cy)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s (%d stages over %.1f x %.1f um, estimate %.3f ns) split, %d stages on %s" \
    [$net getName] [llength $loads] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $slew \
    [llength [lindex $halves $other]] [$buffer getName]]
  incr split
}
global_connect
puts "cts: $split trunk nets split"

# The global router leaves a net whose pins share one routing tile (15 met2
# tracks, 6.9 um) to the detailed router on the pin layers, off the trunk
# layers. Move the driver of each such trunk net two tiles away from its
# loads, so that the net gets a route on the trunk layers.
set tile [expr {round(6.9 * $dbu)}]
set spread 0
dict for {net trunk} [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {!$trunk || $driver eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= 2 * $tile
    || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= 2 * $tile} continue
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set loads [expr {([tcl::mathop::+ {*}$xs] - [lindex [$driver getAvgXY] 1]) / ([llength $xs] - 1)}]
  set step [expr {$loads > $x ? -2 * $tile : 2 * $tile}]
  if {$x + $step < [$core xMin] || $x + $step > [$core xMax] - [[$inst getMaster] getWidth]} {
    set step [expr {-$step}]
  }
  $inst setLocation [expr {$x + $step}] $y
  puts "cts: [[$inst getMaster] getName] [$inst getName] moved [ord::dbu_to_microns $step] um off\
    the loads of [$net getName]"
  incr spread
}
puts "cts: $spread drivers of single-tile trunk nets moved"

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(OFDR_SDC)
estimate_parasitics -placement
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Keep every pin of a trunk net clear of the met4 supply straps. A trunk
# reaches its pins by via stacks alone, and a stack's met4 landing beside a
# strap breaks the rule's spacing where no route can help. The router may
# land anywhere on a pin (run 6 landed at the strap end of clkbuf_16 outputs
# and left 11 faults), so the whole pin keeps 1.0 um from each strap: half
# the rule's 0.6 um width and its 0.6 um spacing, and a margin. Slide each
# cell with such a pin along its row to the nearest site that leaves its pins
# clear and overlaps no fixed cell or row end, and hold it there while the
# other cells are legalized around it.
set bottom_trunk_layer [lindex $::long_life_trunk_layers 0]
set clearance [expr {round(1.0 * $dbu)}]
set straps {}
foreach supply {VPWR VGND} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bottom_trunk_layer} continue
      lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
set straps [lsort -unique $straps]
# every pin lies wholly outside the straps and their clearance
proc strap_clear {straps boxes offset} {
  foreach box $boxes {
    set x0 [expr {[$box xMin] + $offset}]
    set x1 [expr {[$box xMax] + $offset}]
    foreach strap $straps {
      lassign $strap s0 s1
      if {$s0 < $x1 && $s1 > $x0} {
        return 0
      }
    }
  }
  return 1
}

# rows and fixed cells by row
set rows {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
proc site_free {rows blocked y x0 x1} {
  set inside 0
  foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Give the trunks clock buffers. The long-wire repair above uses buf_16,
# whose pins span 9.95 um, and the straps leave 9.97 um clear, so run 9
# found no site for two of them.
set swapped 0
dict for {net trunk} [clock_tree_nets] {
  if {!$trunk} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$inst getMaster] getName] -> drive]} continue
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$drive]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "cts: $swapped buffers on trunk nets swapped for clock buffers"

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_pins {}
dict for {net trunk} [clock_tree_nets] {
  if {!$trunk} continue
  foreach iterm [$net getITerms] {
    dict lappend trunk_pins [$iterm getInst] [$iterm getBBox]
  }
}

# Search the cell's own row first, then rows further off, and take the
# nearest clear site. Run 9 searched the own row alone, 30 sites each way,
# and left three clkbuf_16 cells beside the straps where fixed cells filled
# the row's few clear sites.
proc clear_site {straps rows blocked site row_height box boxes} {
  set best ""
  set best_cost 0
  for {set row 0} {$row <= 12} {incr row} {
    set dy [expr {$row * $row_height}]
    if {$best ne "" && $dy >= $best_cost} break
    foreach shift [lsort -unique [list $dy [expr {-$dy}]]] {
      set y [expr {[$box yMin] + $shift}]
      if {![dict exists $rows $y]} continue
      for {set index 0} {$index <= 240} {incr index} {
        set step [expr {$index % 2 ? -(($index + 1) / 2) : $index / 2}]
        set offset [expr {$step * $site}]
        set cost [expr {abs($offset) + $dy}]
        if {$best ne "" && $cost >= $best_cost} break
        if {[strap_clear $straps $boxes $offset]
          && [site_free $rows $blocked $y [expr {[$box xMin] + $offset}] [expr {[$box xMax] + $offset}]]} {
          set best [list $offset $shift]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}
proc move_to_site {inst box best row_orients} {
  lassign $best offset shift
  lassign [$inst getLocation] x y
  $inst setOrient [dict get $row_orients [expr {[$box yMin] + $shift}]]
  $inst setLocation [expr {$x + $offset}] [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
}

set held {}
set stuck {}
dict for {inst boxes} $trunk_pins {
  if {[[$inst getMaster] isBlock] || [strap_clear $straps $boxes 0]} continue
  set box [$inst getBBox]
  set best [clear_site $straps $rows $blocked $site $row_height $box $boxes]
  if {$best eq ""} {
    lappend stuck [$inst getName]
    continue
  }
  # The cell's box follows it, so the site it now blocks is read after the
  # move. Read before it and shifted again, the span stood one offset off,
  # and in run 24 a clock buffer was moved onto a leaf buffer moved earlier.
  move_to_site $inst $box $best $row_orients
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  lappend held $inst
}
if {[llength $stuck]} {
  error "cts: no site clear of the $bottom_trunk_layer straps within 12 rows for $stuck"
}
detailed_placement

# Keep every cell with a trunk pin where it is from here on. In run 8 the
# legalization after global route's repair slid five leaf buffers back
# beside the straps, and two of their stacks shorted to them.
dict for {inst boxes} $trunk_pins {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
puts "cts: [llength $held] cells with trunk pins moved clear of the $bottom_trunk_layer straps"

# Give every trunk sink an antenna diode on the nearest clear site left of
# it. The trunks are routed in a pass of their own, and in a trial of run 11
# diodes added after that pass were joined through met5, which left the met4
# piece at two leaf buffers over the side-area ratio. Placed now, each diode
# is routed with its trunk from global routing on.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width [$diode_master getWidth]
set diodes {}
dict for {net trunk} [clock_tree_nets] {
  if {!$trunk} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    set diode [odb::dbInst_create $block $diode_master trunk_diode_[llength $diodes]]
    lassign [$inst getLocation] x y
    $diode setOrient [$inst getOrient]
    $diode setLocation [expr {$x - $diode_width}] $y
    set box [$diode getBBox]
    set best [clear_site $straps $rows $blocked $site $row_height $box [list $box]]
    if {$best eq ""} {
      error "cts: no site clear of the $bottom_trunk_layer straps for the diode of [$inst getName]"
    }
    move_to_site $diode $box $best $row_orients
    [$diode findITerm DIODE] connect $net
    set box [$diode getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    lappend diodes $diode
  }
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: [llength $diodes] antenna diodes beside the trunk sinks"

# Long-life trunk rule: every trunk net gets the widened rule and the trunk
# layers, and every leaf net keeps the default rule on the signal layers.
# The global router applies the clock layers to each clock net without a
# register clock pin, which after the moves above is exactly the trunks.
set widths {}
set spacings {}
foreach layer $::long_life_trunk_layers {
  lappend widths $layer *$::long_life_trunk_width_factor
  lappend spacings $layer *$::long_life_trunk_spacing_factor
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set leaves 0
dict for {net trunk} [clock_tree_nets] {
  $net setSigType CLOCK
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  } else {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
set trunk_layers [lindex $::long_life_trunk_layers 0]-[lindex $::long_life_trunk_layers end]
set_routing_layers -clock $trunk_layers
puts "cts: clock_trunk rule and $trunk_layers on $trunks trunk nets, $leaves leaf nets on the signal layers"

# tree figures at both corners
foreach corner {slow fast} {
  report_clock_skew -corner $corner
}
report_clock_latency
