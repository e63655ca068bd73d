# Hand-off constraints of one mode at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_out $::env(HANDOFF_SDC_OUT)
read_db $::env(FINAL_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(HANDOFF_SRAM_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# Keep each derate of the whole design as the grade sets it. write_sdc merges
# equal cell and net derates into one line without a type, which a reader
# would also apply to timing checks.
set ::handoff_derates {}
rename set_timing_derate ::handoff_set_timing_derate
proc set_timing_derate {args} {
    if {[string is double -strict [lindex $args end]]} {
        lappend ::handoff_derates "set_timing_derate [join $args]"
    }
    uplevel 1 [list ::handoff_set_timing_derate {*}$args]
}

# resolve the project's constraints on the built tree at the corner: the port
# budgets' reference register and the SRAM derate both depend on it
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_ROLE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $sdc_out

# put the recorded derates in place of the merged ones
if {![llength $::handoff_derates]} {
    error "handoff: the constraints set no derate of the whole design"
}
set file [open $sdc_out]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set kept {}
set replaced 0
foreach line $lines {
    if {[regexp {^set_timing_derate( -(cell_delay|cell_check|net_delay))? -(early|late) [-0-9.eE+]+$} $line]} {
        if {!$replaced} {
            lappend kept "# derates of the whole design, with their types as the grade sets them" {*}$::handoff_derates
        }
        incr replaced
        continue
    }
    if {[string match "set_timing_derate *" $line] && ![regexp { -(cell_delay|cell_check|net_delay) } $line]} {
        error "handoff: write_sdc wrote a derate without a type that is not of the whole design: $line"
    }
    lappend kept $line
}
if {!$replaced} {
    error "handoff: write_sdc wrote no derate of the whole design into $sdc_out"
}
set file [open $sdc_out w]
puts $file [join $kept "\n"]
close $file
puts "handoff: $replaced derate lines of the whole design in $sdc_out replaced by the grade's [llength $::handoff_derates]"
foreach line $::handoff_derates {
    puts "handoff:   $line"
}
