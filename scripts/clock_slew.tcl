# Clock-tree slew check

# Run under openroad once for each corner and mode. The environment names the
# database (CLOCK_SLEW_ODB), the corner (CLOCK_SLEW_CORNER), the mode
# (CLOCK_SLEW_MODE) and the parasitics (CLOCK_SLEW_PARASITICS: extract or
# placement). An extraction is written to CLOCK_SLEW_SPEF and read back from
# there by the corner's other modes.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock_slew: FAIL $name is not set"
    exit 1
  }
  return $default
}

proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

set odb_file [setting CLOCK_SLEW_ODB]
set corner [setting CLOCK_SLEW_CORNER]
set mode [setting CLOCK_SLEW_MODE]
set parasitics [setting CLOCK_SLEW_PARASITICS extract]
set spef_file [setting CLOCK_SLEW_SPEF none]
set report_file [setting CLOCK_SLEW_REPORT none]
set views [setting CLOCK_SLEW_VIEWS]
set project [file normalize [file join [file dirname [info script]] ..]]

# the specification's clock transition limit, in ns
set limit [setting CLOCK_SLEW_LIMIT 0.5]

# corners: Liberty and extraction rules
set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rc_corners $corner]} {
  fail "unknown corner '$corner'"
}
if {$mode ni {func shift}} {
  fail "unknown mode '$mode'"
}
puts "clock_slew: $odb_file, corner $corner, mode $mode, $parasitics parasitics, limit $limit ns"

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
# load is a sink.
set block [ord::get_db_block]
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
puts "clock_slew: [dict size $pins] clock-tree pins, $stages tree stages, $sinks sinks"
if {$sinks == 0} {
  fail "no clock sink found"
}

# parasitics must cover every net of the trees
if {$parasitics eq "extract"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
  }
  foreach line [split $annotation \n] {
    if {[dict exists $pins [string trim $line]]} {
      fail "no parasitics on the clock net at [string trim $line]"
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
  puts [format "clock_slew: %-8s worst %.3f ns at %s" $clock $slew $name]
}
foreach line [lsort -real -decreasing -index 0 $over] {
  puts "clock_slew: over $line"
}
if {[llength $over]} {
  fail "$corner $mode: [llength $over] clock-tree pins over $limit ns"
}
puts "clock_slew: PASS $corner $mode: no clock-tree pin over $limit ns"
