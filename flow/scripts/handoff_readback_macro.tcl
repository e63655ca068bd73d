# Read-back of the block as a macro

set out $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# read the abstract on the kit's technology
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $out/ofdr_engine.lef
set master [[ord::get_db] findMaster ofdr_engine]
if {$master eq "NULL"} {
    error "readback: ofdr_engine.lef holds no master ofdr_engine"
}
set lef_ports {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set lef_ports [$term getName] [string tolower [$term getIoType]]
}
puts "readback: ofdr_engine.lef: master ofdr_engine, [dict size $lef_ports] signal ports"
if {![dict size $lef_ports]} {
    error "readback: ofdr_engine.lef has no signal port"
}

# the reader keeps a gate-area model for each pin with ANTENNAGATEAREA
set gated 0
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term hasDefaultAntennaModel]} {
        incr gated
    }
}
puts "readback: ofdr_engine.lef: $gated pins with an antenna gate-area model"
if {!$gated} {
    error "readback: the reader took no antenna gate area from ofdr_engine.lef"
}

# compare every corner's model with the abstract
foreach corner $::env(HANDOFF_CORNERS) {
    set library ofdr_engine_$corner
    read_liberty $out/$library.lib
    set cell [get_lib_cells -quiet $library/ofdr_engine]
    if {$cell eq ""} {
        error "readback: $library.lib holds no cell ofdr_engine"
    }

    # bit ports only, since the abstract names no bus
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set lib_ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[lsearch -glob $names "$name\\\[*"] >= 0 || $name in {VPWR VGND}} continue
        dict set lib_ports $name [get_property $pin direction]
    }

    set faults {}
    dict for {name direction} $lef_ports {
        if {![dict exists $lib_ports $name]} {
            lappend faults "port $name of the abstract is missing"
        } elseif {[dict get $lib_ports $name] ne $direction} {
            lappend faults "port $name is [dict get $lib_ports $name], the abstract's is $direction"
        }
    }
    dict for {name direction} $lib_ports {
        if {![dict exists $lef_ports $name]} {
            lappend faults "port $name is not in the abstract"
        }
    }
    set arcs [llength [lindex [get_timing_edges -of_objects $cell] 0]]
    if {!$arcs} {
        lappend faults "no timing arc"
    }
    if {[llength $faults]} {
        error "readback: $library.lib: [join $faults {; }]"
    }
    puts "readback: $library.lib: [dict size $lib_ports] ports match the abstract, $arcs timing arcs"
}
