# Repair on the routed database

# Extraction drops the router's patches from the database it runs in, so
# each corner is extracted in a session of its own from a copy.
set block [ord::get_db_block]
set hooks [file dirname [info script]]
set eco_odb $::env(RESULTS_DIR)/5_2_eco_in.odb
set eco_def $::env(RESULTS_DIR)/5_2_eco_in.def
write_db $eco_odb
write_def $eco_def
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {slow max fast min} {
  set spef($corner) $::env(RESULTS_DIR)/5_2_route_$corner.spef
  file delete $spef($corner)
  exec env ECO_ODB=$eco_odb ECO_RULES=$rules/rules.openrcx.sky130A.$model.calibre ECO_SPEF=$spef($corner) \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $hooks/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef($corner)]} {
    error "eco: no parasitics extracted for the $corner corner"
  }
}

# constraints on the built tree, with the extracted parasitics
set ::clock_tree_built 1
source $::env(OFDR_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef($corner)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# cells, masters and places before the repair
# Antenna diodes stay free. The repair after detailed routing places them
# without the tie cells' padding, and in run 13 a diode abutted a conb_1, so
# the legalization here may move them; a moved diode's net is routed again.
set before {}
set places {}
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
  dict set places $inst [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair slew, capacitance and hold against the extraction, with the flow's
# cells left out as in the other stages
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Buffer each SRAM output that repair_design leaves over its capacitance
# limit. In run 13 the antenna diodes on three dout nets of a chirp table
# reached 87 fF against the macro's 27.56 fF, and repair_design, which has
# no driver to size there, inserted nothing.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach line [split $report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco: no pin $name of the capacitance report"
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {![[[$db_pin getInst] getMaster] isBlock]} continue
  lassign [$db_pin getAvgXY] found x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -location [list \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_macro_buffer_$buffered \
    -net_name eco_macro_net_$buffered
  incr buffered
}
puts "eco: $buffered macro outputs buffered"
repair_timing -hold -hold_margin 0.05 -verbose

# resized cells move with the new ones, the rest stay locked
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# new, resized and moved cells lose the wires of their nets
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]
    && [dict get $places $inst] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $net 1
    }
  }
}

# Route again the signal nets that the router's last pass left in a fault,
# since a fresh route beside the repaired cells may clear what 64 iterations
# of the main pass did not.
set faults $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $faults]} {
  error "eco: no router report at $faults"
}
set handle [open $faults]
set faulty 0
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    error "eco: net $name of the router report is not in the database"
  }
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed $net]} {
    dict set changed $net 1
    incr faulty
  }
}
close $handle
puts "eco: $faulty signal nets with router faults to route again"

foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $added cells added, [dict size $changed] nets to route again"
if {![dict size $changed]} {
  puts "eco: nothing to repair"
  return
}
source $hooks/signal_guides.tcl

# Hold the routed trunks as obstructions while the other nets are routed,
# as in the main pass; detail_route_release.tcl puts them back.
set trunk_def $eco_def
set shapes_file $::env(RESULTS_DIR)/5_2_eco_trunks.shapes
exec openroad -no_init -no_splash -exit -threads 1 -python $hooks/trunk_shapes.py $eco_odb $eco_def $shapes_file \
  >@ stdout 2>@ stderr
source $hooks/trunk_hold.tcl

# route the changes
set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

# diodes where the new routes break the antenna rule
set route_arguments $arguments
source $hooks/antenna_repair.tcl
source $hooks/detail_route_release.tcl
if {[check_antennas]} {
  error "eco: antenna violations on the trunks"
}
global_connect
