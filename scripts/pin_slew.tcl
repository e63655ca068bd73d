# Slew check on a set of pins: the clock trees, or the SRAMs' address and
# write-mask inputs

# Run under openroad once for each corner and mode. The environment names the
# pin set (PIN_SLEW_SET: clock_tree or sram_inputs), the database
# (PIN_SLEW_ODB), the corner (PIN_SLEW_CORNER), the mode (PIN_SLEW_MODE) and the
# parasitics (PIN_SLEW_PARASITICS: extract or placement). An extraction is
# written to PIN_SLEW_SPEF and read back from there by the corner's other
# modes.
set pin_sets {clock_tree clock_slew sram_inputs sram_pin_slew}
set prefix pin_slew
if {[info exists ::env(PIN_SLEW_SET)] && [dict exists $pin_sets $::env(PIN_SLEW_SET)]} {
  set pin_set $::env(PIN_SLEW_SET)
  set prefix [dict get $pin_sets $pin_set]
} else {
  puts "pin_slew: FAIL PIN_SLEW_SET is not one of [dict keys $pin_sets]"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "$::prefix: FAIL $name is not set"
    exit 1
  }
  return $default
}

proc fail {message} {
  puts "$::prefix: FAIL $message"
  exit 1
}

set odb_file [setting PIN_SLEW_ODB]
set corner [setting PIN_SLEW_CORNER]
set mode [setting PIN_SLEW_MODE]
set parasitics [setting PIN_SLEW_PARASITICS extract]
set spef_file [setting PIN_SLEW_SPEF none]
set report_file [setting PIN_SLEW_REPORT none]
set views [setting PIN_SLEW_VIEWS]
set project [file normalize [file join [file dirname [info script]] ..]]

# the specification's clock transition limit, and the SRAM view's default
# transition limit that the address and mask pins are held to, in ns
set limit [setting PIN_SLEW_LIMIT 0.5]

# corners: Liberty and extraction rules
set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rc_corners $corner]} {
  fail "unknown corner '$corner'"
}
if {$mode ni {func shift}} {
  fail "unknown mode '$mode'"
}
puts "$prefix: $odb_file, corner $corner, mode $mode, $parasitics parasitics, limit $limit ns"

# libraries and database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $views/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $sram_libs] != 2} {
  fail "expected the two SRAM views in $views, found [llength $sram_libs]"
}
foreach lib $sram_libs {
  read_liberty $lib
}
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
read_db $odb_file

# parasitics
if {$parasitics eq "extract"} {
  if {$spef_file ne "none" && [file exists $spef_file]} {
    read_spef $spef_file
  } else {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_corners $corner].calibre
    if {![file exists $rules]} {
      fail "no extraction rules $rules"
    }
    extract_parasitics -ext_model_file $rules
    if {$spef_file ne "none"} {
      write_spef $spef_file
      read_spef $spef_file
    }
  }
} elseif {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
} else {
  fail "unknown parasitics '$parasitics'"
}

# constraints of the mode, with the tree built
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
cd $project
read_sdc flow/constraints/ofdr_engine.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# Walk every tree from its port: a load whose output still carries the
# clock (buffer, inverter, clock gate or mux) is a tree stage, any other
# load is a sink. Every pin of a tree net is checked, drivers included.
proc clock_tree_pins {block} {
  set pins {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock [get_name $clock] has no port net at [get_full_name $source]"
      }
      dict set pins [get_full_name $source] [get_name $clock]
      lappend frontier [$bterm getNet] [get_name $clock]
    }
  }
  set stages 0
  set sinks 0
  while {[llength $frontier]} {
    set next {}
    foreach {net clock} $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $pins $name]} continue
        dict set pins $name $clock
        if {![$iterm isInputSignal]} continue
        set stage 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
          if {$pin ne "NULL" && [sta::is_clock $pin]} {
            set stage 1
            lappend next [$output getNet] $clock
          }
        }
        if {$stage} { incr stages } else { incr sinks }
      }
    }
    set frontier $next
  }
  puts "$::prefix: [dict size $pins] clock-tree pins, $stages tree stages, $sinks sinks"
  if {$sinks == 0} {
    fail "no clock sink found"
  }
  return $pins
}

# The address inputs of both ports and the write-mask inputs of every SRAM,
# with the drivers of their nets (for the parasitics check only).
proc sram_input_pins {block count} {
  set widths {sky130_sram_1kbyte_1rw1r_32x256_8 {addr0 8 wmask0 4 addr1 8}
    sky130_sram_2kbyte_1rw1r_32x512_8 {addr0 9 wmask0 4 addr1 9}}
  set pins {}
  set macros 0
  set ::sram_drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $widths $master]} continue
    incr macros
    set found {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(addr0|wmask0|addr1)\[\d+\]$} $pin -> bus]} continue
      set name "[$inst getName]/$pin"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "no net at $name"
      }
      dict incr found $bus
      dict set pins $name $bus
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set ::sram_drivers "[[$other getInst] getName]/[[$other getMTerm] getName]" 1
        }
      }
    }
    foreach {bus width} [dict get $widths $master] {
      if {![dict exists $found $bus] || [dict get $found $bus] != $width} {
        fail "[$inst getName] ($master) has [expr {[dict exists $found $bus] ? [dict get $found $bus] : 0}] $bus pins, expected $width"
      }
    }
  }
  if {$macros != $count} {
    fail "found $macros SRAM instances, expected $count"
  }
  puts "$::prefix: [dict size $pins] address and mask pins on $macros SRAM instances"
  return $pins
}

set block [ord::get_db_block]
if {$pin_set eq "clock_tree"} {
  set pins [clock_tree_pins $block]
  set drivers $pins
  set what "clock-tree pins"
} else {
  set pins [sram_input_pins $block [setting PIN_SLEW_MACROS 9]]
  set drivers $::sram_drivers
  set what "SRAM address and mask pins"
}

# parasitics must cover every net of the set
if {$parasitics eq "extract"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
  }
  foreach line [split $annotation \n] {
    if {[dict exists $drivers [string trim $line]]} {
      fail "no parasitics on the net driven at [string trim $line]"
    }
  }
}

# read the slew at every pin
set worst {}
set over {}
set report {}
foreach {name clock} $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_port $name]
  }
  if {$pin eq "NULL"} {
    fail "cannot find pin $name"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
  }
  lappend report [format "%-8s %8.3f %s" $clock $slew $name]
  if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $slew $name]
  }
  if {$slew > $limit} {
    lappend over [format "%.3f %s" $slew $name]
  }
}
if {$report_file ne "none"} {
  set handle [open $report_file w]
  puts $handle [join [lsort -real -decreasing -index 1 $report] \n]
  close $handle
}

# results
foreach clock [dict keys $worst] {
  lassign [dict get $worst $clock] slew name
  puts [format "$prefix: %-8s worst %.3f ns at %s" $clock $slew $name]
}
foreach line [lsort -real -decreasing -index 0 $over] {
  puts "$prefix: over $line"
}
if {[llength $over]} {
  fail "$corner $mode: [llength $over] $what over $limit ns"
}
puts "$prefix: PASS $corner $mode: none of [dict size $pins] $what over $limit ns"
