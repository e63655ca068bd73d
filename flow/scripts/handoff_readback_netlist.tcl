# Read-back of the netlist, parasitics and constraints of one mode

set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# read the kit's and the SRAMs' abstracts
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef $::env(HANDOFF_SRAM_LEFS) {
    read_lef $lef
}

# read the models of every corner
# The SRAMs have one typical view, read once for each corner.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(HANDOFF_SRAM_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# link the netlist
read_verilog $out/ofdr_engine.v
link_design ofdr_engine
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set missing [lmap master [dict keys $masters] {
    if {[get_lib_cells -quiet $master] ne ""} continue
    set master
}]
if {[llength $missing]} {
    error "readback: masters without a Liberty cell: [join $missing]"
}
puts "readback: ofdr_engine.v: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, [dict size $masters] masters, all with a Liberty cell"

# read the parasitics of every corner
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $out/ofdr_engine_$corner.spef
    puts "readback: ofdr_engine_$corner.spef read"
}

# read the mode's constraints and time every corner
read_sdc $out/ofdr_engine_$mode.sdc
puts "readback: ofdr_engine_$mode.sdc: [llength [all_clocks]] clocks"
if {![llength [all_clocks]]} {
    error "readback: ofdr_engine_$mode.sdc defines no clock"
}
foreach corner $::env(HANDOFF_CORNERS) {
    puts "readback: $mode at $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
