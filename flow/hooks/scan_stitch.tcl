# Scan chain stitching

# Walk back from a clock pin to its port through clock gates and buffers, and
# count the inversions on the way.
proc scan_clock_root {iterm} {
  set inverted 0
  while {true} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set iterm [$cell findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return {}
    }
  }
}

proc scan_first_stage {inst} {
  return [regexp {/meta\$} [$inst getName]]
}

# a flop whose clock comes through a clock gate
proc scan_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      return 1
    }
    if {![regexp {__(clk)?inv_|__(clk)?buf_|__clkdlybuf} $master]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc scan_output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Cut a domain into vertical strips of equal count, one a chain, and order
# each strip as a snake over rows whose height suits the strip's density.
proc scan_order {flops count} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set start 0
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count)}]
    set strip [lrange $points $start [expr {$start + $length - 1}]]
    incr start $length

    set xs [lmap point $strip {lindex $point 0}]
    set ys [lmap point $strip {lindex $point 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1)}]
    set row [expr {max(sqrt(3.0 * $width * $height / $length), 1.0)}]
    set keyed {}
    foreach point $strip {
      lassign $point x y inst
      set band [expr {int(($y - $bottom) / $row)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set chain [lmap point $keyed {lindex $point 2}]

    # Move the last flop that is no synchronizer first stage to the end. A
    # first stage must feed only its second stage, and scan_out would be a
    # second load outside the chain. The end flops also take an ungated
    # clock, because a port's register must be clocked near the tree's mean
    # arrival and a gate adds its delay.
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && ([scan_first_stage [lindex $chain $last]] || [scan_gated [lindex $chain $last]])} {
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch: chain $index has no ungated flop outside the synchronizers to end on"
    }
    set tail [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]
    set first 0
    while {$first < [llength $chain] - 1 && [scan_gated [lindex $chain $first]]} {
      incr first
    }
    if {$first == [llength $chain] - 1} {
      error "scan_stitch: chain $index has no ungated flop to start on"
    }
    set head [lindex $chain $first]
    set chain [concat [list $head] [lreplace $chain $first $first]]
    lappend chains $chain
  }
  return $chains
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains of each clock domain, numbered in this order
set chain_plan {core_clk 6 smp_clk 1 ring_clk 1}

# group the scan flops by clock port
set domains [dict create]
set falling 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign $root port inverted
  if {![dict exists $chain_plan $port]} {
    error "scan_stitch: [$inst getName] is clocked by $port, which has no chain"
  }
  if {$inverted} {
    incr falling
    puts "scan_stitch: [$inst getName] is clocked on the falling edge of $port"
    continue
  }
  dict lappend domains $port $inst
}
# Falling-edge flops would need a lockup latch or a chain of their own, and
# the design has none, so stop rather than build a chain that can't shift.
if {$falling} {
  error "scan_stitch: $falling falling-edge flops have no chain"
}

set tie_master sky130_fd_sc_hd__conb_1
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set index 0
dict for {port count} $chain_plan {
  if {![dict exists $domains $port]} {
    error "scan_stitch: no scan flops on $port"
  }
  foreach chain [scan_order [dict get $domains $port] $count] {
    # first SCD from scan_in
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    [[lindex $chain 0] findITerm SCD] connect $net

    # each Q to the next SCD
    set wire 0
    set previous {}
    foreach inst $chain {
      if {$previous ne {}} {
        [$inst findITerm SCD] connect [scan_output_net $block $previous]
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }

    # Drive scan_out through a buffer, in place of the tie cell that the
    # synthesized netlist holds there.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      $iterm disconnect
      if {[[$driver getMaster] getName] eq $tie_master} {
        set used 0
        foreach pin [$driver getITerms] {
          if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [scan_output_net $block $previous]
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops, from %s to %s" \
      $index $port [llength $chain] [expr {$wire / double($dbu)}] \
      [[lindex $chain 0] getName] [$previous getName]]
    incr index
  }
}

# every scan flop must now have its scan input
set open 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "scan_stitch: $open scan flops left without a scan input"
}
puts "scan_stitch: $index chains stitched"
