# Worst slacks of one mode at one corner, under the project's constraints or
# under a hand-off SDC, for scripts/compare_sdc_timing.py

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_TIMING_OUT)
set spef $::env(HANDOFF_DIR)/ofdr_engine_$corner.spef
file delete $out
read_db $::env(FINAL_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(HANDOFF_SRAM_LIBS) {
    read_liberty $lib
}
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_ROLE)
if {[info exists ::env(HANDOFF_TIMING_SDC)]} {
    # the hand-off SDC of this corner, read alone, as the integration notes
    # tell the chip team
    read_sdc $::env(HANDOFF_TIMING_SDC)
    set constraints $::env(HANDOFF_TIMING_SDC)
} else {
    # the project's constraints and grade, as the hand-off SDC was written
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set constraints "$::env(HANDOFF_SDC) with the grade"
}
# OpenSTA times a load set after the parasitics wrongly until they are read anew.
read_spef $spef

# worst slack of each capture clock, and of the paths that start at each SRAM
proc worst {paths} {
    set slack ""
    foreach path $paths {
        if {$path eq "NULL"} continue
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set figures {}
foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        if {$path eq "NULL"} continue
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        set value [get_property $path slack]
        set key "$check clock $name"
        if {![dict exists $figures $key] || $value < [dict get $figures $key]} {
            dict set figures $key $value
        }
    }
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
            set value [worst [find_timing_paths -from $macro -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1]]
            if {$value eq ""} {
                error "sdc timing: no $check path starts at [get_full_name $macro]"
            }
            dict set figures "$check from [get_full_name $macro]" $value
        }
    }
}
if {![dict size $figures]} {
    error "sdc timing: no timed path in $mode at $corner"
}

set file [open $out.tmp w]
puts $file "# worst slack in ns, $mode at $corner, under $constraints"
dict for {key value} $figures {
    puts $file [format "%s\t%.4f" $key $value]
}
close $file
file rename -force $out.tmp $out
puts "sdc timing: [dict size $figures] figures of $mode at $corner in $out"
